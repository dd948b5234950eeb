# PRODUCT
# PRODUCT names a file of products/. Each product builds from a copy of the
# committed sources with its patches applied, in PRODUCT_BUILD/src. The
# default product builds into build/, another one into build/PRODUCT.
ifndef PRODUCT_BUILD
PRODUCT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PRODUCT ?= atr
ifeq ($(wildcard $(PRODUCT_ROOT)/products/$(PRODUCT).mk),)
$(error PRODUCT=$(PRODUCT) has no file products/$(PRODUCT).mk)
endif
include $(PRODUCT_ROOT)/products/$(PRODUCT).mk

ifeq ($(PRODUCT),atr)
PRODUCT_BUILD := $(PRODUCT_ROOT)/build
else
PRODUCT_BUILD := $(PRODUCT_ROOT)/build/$(PRODUCT)
endif
PRODUCT_SRC := $(PRODUCT_BUILD)/src

# Sign-off configurations signoff/$(PRODUCT)_part.toml and _top.toml
SIGNOFF_PART := signoff/$(PRODUCT)_part.toml
SIGNOFF_TOP := signoff/$(PRODUCT)_top.toml
endif
