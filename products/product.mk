# PRODUCT
# PRODUCT names a file of products/. The default product builds from the
# committed sources into build/; another one builds from its patched copy of
# them in build/PRODUCT/src into build/PRODUCT.
ifndef PRODUCT_BUILD
PRODUCT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PRODUCT ?= atr
ifeq ($(wildcard $(PRODUCT_ROOT)/products/$(PRODUCT).mk),)
$(error PRODUCT=$(PRODUCT) has no file products/$(PRODUCT).mk)
endif
include $(PRODUCT_ROOT)/products/$(PRODUCT).mk

ifeq ($(PRODUCT),atr)
PRODUCT_BUILD := $(PRODUCT_ROOT)/build
PRODUCT_SRC := $(PRODUCT_ROOT)
else
PRODUCT_BUILD := $(PRODUCT_ROOT)/build/$(PRODUCT)
PRODUCT_SRC := $(PRODUCT_BUILD)/src
endif

# Sign-off configurations signoff/$(PRODUCT)_part.toml and _top.toml
SIGNOFF_PART := signoff/$(PRODUCT)_part.toml
SIGNOFF_TOP := signoff/$(PRODUCT)_top.toml
endif
