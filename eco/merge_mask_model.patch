diff --git a/model/atr_model.py b/model/atr_model.py
index 141de01..839e88d 100644
--- a/model/atr_model.py
+++ b/model/atr_model.py
@@ -29,6 +29,7 @@ RECIP = reciprocal()
 REG_CTRL = 0x0004
 REG_DEC_RATIO = 0x0008
 REG_INT_PERIOD = 0x000C
+REG_MERGE_MASK = 0x001C
 CHAN_BASE = 0x1000
 CHAN_STRIDE = 0x40
 TABLE_BASE = 0x8000
@@ -219,6 +220,7 @@ class Receiver:
         self.dec_ratio = 7
         self.int_period = 31
         self.tables = [dict() for _ in range(channels)]
+        self.merge_mask = 0
         self.shadow_r = 0
         self.shadow_p = 0
         self.load_shadows()
@@ -261,6 +263,8 @@ class Receiver:
             self.dec_ratio = byte_merge(self.dec_ratio, data, strobe) & 0x3F
         elif addr == REG_INT_PERIOD:
             self.int_period = byte_merge(self.int_period, data, strobe) & 0xFF
+        elif addr == REG_MERGE_MASK:
+            self.merge_mask = byte_merge(self.merge_mask, data, strobe) & ((1 << count) - 1)
         if not self.running:
             self.load_shadows()
 
@@ -308,7 +312,8 @@ class Receiver:
             signal = pwr_i - pwr_q if pwr_i > pwr_q else 0
             noise = max(2 * pwr_q, 1)
             snr = recip_scale(signal, noise, 24, 4)
-            weight = min(snr, 4095) if hold["LOCKED"] else 0
+            kept = hold["LOCKED"] and not self.merge_mask >> number & 1
+            weight = min(snr, 4095) if kept else 0
 
             total_az += weight * eaz
             total_el += weight * eel
@@ -334,6 +339,7 @@ class Receiver:
 
         return {
             "lock_status": lock_status,
+            "merge_mask": self.merge_mask,
             "err_az": sat16(mean_az),
             "err_el": sat16(mean_el),
             "err_quality": quality,
@@ -354,7 +360,9 @@ def run(config, setup_writes, samples, run_writes):
     (pair_index, addr, data) or (pair_index, addr, data, strobe), each landing
     in its register after that pair. A write that clears CTRL.RUN ends the run
     there: no later pair is counted, and when its pair closed a period, that
-    period's merged error is dropped.
+    period's merged error is dropped. The selection unit takes MERGE_MASK after
+    the period's last pair, so a mask write after that pair still acts on the
+    period's merged error.
     """
     receiver = Receiver((config or {}).get("channels", CHANNELS))
     for addr, data in setup_writes:
@@ -380,6 +388,9 @@ def run(config, setup_writes, samples, run_writes):
             channel.step(pair, sample, dec, dump)
 
         if dump:
+            for write in writes.get(pair, ()):
+                if write[0] == REG_MERGE_MASK:
+                    receiver.write(*write)
             result = receiver.back_end()
             result["first_pair"] = period_start
             result["last_pair"] = pair
@@ -391,7 +402,8 @@ def run(config, setup_writes, samples, run_writes):
             period_start = pair + 1
 
         for write in writes.get(pair, ()):
-            receiver.write(*write)
+            if not (dump and write[0] == REG_MERGE_MASK):
+                receiver.write(*write)
 
         if not receiver.running:
             if dump:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 2aff1cb..e86bd9b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,7 +8,7 @@ import sys
 from pathlib import Path
 
 import atr_model
-from atr_model import CHAN_FREQ, REG_CTRL, REG_DEC_RATIO, REG_INT_PERIOD, chan_addr, table_addr
+from atr_model import CHAN_FREQ, REG_CTRL, REG_DEC_RATIO, REG_INT_PERIOD, REG_MERGE_MASK, chan_addr, table_addr
 
 SEED = 20260
 OVERRIDE = "ATR_CHANNELS_PER_PART"
@@ -96,6 +96,8 @@ class Case:
         self.midperiod_writes = False
         self.small_powers = False         # locked channels keep PWR_I + PWR_Q below 256
         self.lock_changes = False         # LOCK_STATUS differs between every two adjacent periods
+        self.masks = False                # MERGE_MASK leaves out locked, unlocked and all channels
+        self.setup_mask = None            # MERGE_MASK written while RUN is 0
 
     def register_writes(self):
         writes = [(REG_DEC_RATIO, self.dec_ratio - 1), (REG_INT_PERIOD, self.int_period - 1)]
@@ -103,6 +105,8 @@ class Case:
             writes.append((chan_addr(channel, atr_model.CHAN_FREQ), freq))
             writes.append((chan_addr(channel, atr_model.CHAN_CTRL), ctrl))
             writes.append((chan_addr(channel, atr_model.CHAN_LOCK_MIN), lock_min))
+        if self.setup_mask is not None:
+            writes.append((REG_MERGE_MASK, self.setup_mask))
         return writes
 
 
@@ -586,9 +590,46 @@ def case_run_edges(rng):
     return case
 
 
+def case_merge_mask(rng):
+    case = Case("merge_mask", "MERGE_MASK written on both sides of the edge at which the selection unit takes it, "
+                "over locked, unlocked and all channels", 12 * 16 + 9 * 96, 16, 12)
+    grid = band_grid(0.0157)
+    case.sum_noise = 3.0
+    case.diff_noise = 3.0
+    case.pointing = lambda pair: complex(0.18 - 0.2 * pair / case.pairs, -0.22)
+    # The masked locked channels have their carriers close to the I axis and so nearly full weight.
+    steady_channels(case, rng, grid, 6, (30, 45), 300, aligned={0, 1, 2})
+    unlocked = (PRIMARY - 2, PRIMARY - 1)
+    for channel in unlocked:
+        freq, ctrl, _ = case.channel_regs[channel]
+        case.channel_regs[channel] = (freq, ctrl, 0x7FFF)
+    case.never_locked = unlocked
+    case.min_locked = PRIMARY - 2
+    case.settled = slice(1, None)
+    case.masks = True
+
+    # The mask written with RUN at 0 acts on the first merged error. The first period is long enough for
+    # the channels to lock, and the later ones have P = 6.
+    case.setup_mask = 0b10
+    case.run_writes = [(20, REG_INT_PERIOD, 5)]
+
+    # From the second period on, each boundary moves the mask, at L + 11 and L + 12 onto the period that
+    # ended at L, at L + 13 and L + 14 onto the next one.
+    every = (1 << CHANNELS) - 1
+    locked = every & ~sum(1 << channel for channel in unlocked)
+    plan = [(2, 12, 1 | 1 << unlocked[1]), (3, 14, 0b110), (5, 11, 0xFFFFFFFF), (6, 13, 0),
+            (8, 12, locked), (9, 12, 0)]
+    case.edge_writes = [(period, offset, REG_MERGE_MASK, mask, 0xF) for period, offset, mask in plan]
+
+    # In mid-run, the unlocked channels alone, which changes nothing
+    first, _, _, _ = atr_model.period_bounds(case.register_writes(), case.run_writes, case.pairs)[6]
+    case.run_writes.append((first + 20, REG_MERGE_MASK, sum(1 << channel for channel in unlocked)))
+    return case
+
+
 BUILDERS = [case_workload, case_band_edges, case_unlocked, case_muted_sum, case_midperiod, case_saturation,
             case_weak_locked, case_fast_loop, case_config_edges, case_table_edges, case_status_edges,
-            case_run_edges]
+            case_run_edges, case_merge_mask]
 
 
 # WRITES AT THE PERIOD BOUNDARY
@@ -600,6 +641,8 @@ def last_acting_offset(addr, strobe):
         return 1
     if addr in (REG_DEC_RATIO, REG_INT_PERIOD):
         return -1
+    if addr == REG_MERGE_MASK:
+        return 12
     if atr_model.CHAN_BASE <= addr and addr % atr_model.CHAN_STRIDE == CHAN_FREQ:
         return 0 if strobe == 0xF else -3
     raise ValueError(f"no period-boundary rule for 0x{addr:04X}")
@@ -609,8 +652,9 @@ def place_edge_writes(setup, run_writes, edge_writes, limit, flipped=None):
     """Return run_writes with every edge write at the model's pair.
 
     A write that acts from the next period lands after the period's second-to-last
-    pair, any other after its last pair. flipped names one edge write that takes
-    the other pair, to show that its placement reaches the results.
+    pair, any other after its last pair. MERGE_MASK acts on the merged error, so
+    its writes land one pair later. flipped names one edge write that takes the
+    other pair, to show that its placement reaches the results.
     """
     writes = list(run_writes)
     previous = 0
@@ -625,7 +669,10 @@ def place_edge_writes(setup, run_writes, edge_writes, limit, flipped=None):
         early = offset <= last_acting_offset(addr, strobe)
         if number == flipped:
             early = not early
-        writes.append((last - 1 if early else last, addr, data, strobe))
+        pair = last - 1 if early else last
+        if addr == REG_MERGE_MASK:
+            pair += 1
+        writes.append((pair, addr, data, strobe))
     return writes
 
 
@@ -768,6 +815,25 @@ def check(case, setup, periods):
             if (before["lock_status"] ^ after["lock_status"]) & 0xFFFF == 0:
                 problems.append(f"LOCK_STATUS unchanged at the period ending at pair {after['last_pair']}")
 
+    if case.masks:
+        every = (1 << CHANNELS) - 1
+        kinds = {"locked and unlocked channels": False, "unlocked channels alone": False, "every channel": False}
+        for period in periods:
+            mask = period["merge_mask"]
+            locks = period["lock_status"]
+            kinds["locked and unlocked channels"] |= bool(mask & locks) and bool(mask & ~locks & every)
+            kinds["unlocked channels alone"] |= bool(mask) and not mask & locks
+            kinds["every channel"] |= mask == every and locks != 0
+            output = (period["err_az"], period["err_el"], period["err_quality"])
+            if locks and not locks & ~mask and output != (0, 0, 0):
+                problems.append(f"every locked channel masked, but not zero in the period ending at pair "
+                                f"{period['last_pair']}")
+        for kind, seen in kinds.items():
+            if not seen:
+                problems.append(f"no period with a mask over {kind}")
+        if case.setup_mask is not None and not periods[0]["merge_mask"] & periods[0]["lock_status"]:
+            problems.append("the mask written with RUN at 0 leaves out no locked channel in the first period")
+
     # small powers
     if case.small_powers:
         for period in periods[settled]:
diff --git a/model/test_model.py b/model/test_model.py
index fa0059f..357c287 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -158,7 +158,8 @@ def test_edge_write_placement():
     table = atr_model.table_addr(0, 7)
     cases = [(atr_model.REG_DEC_RATIO, 0xF, -1, 31), (atr_model.REG_INT_PERIOD, 0xF, 0, 32),
              (freq, 0xF, 0, 31), (freq, 0xF, 1, 32), (freq, 0x4, -3, 31), (freq, 0x4, -2, 32),
-             (table, 0xF, 1, 31), (table, 0xF, 2, 32)]
+             (table, 0xF, 1, 31), (table, 0xF, 2, 32),
+             (atr_model.REG_MERGE_MASK, 0xF, 12, 32), (atr_model.REG_MERGE_MASK, 0xF, 13, 33)]
     for addr, strobe, offset, pair in cases:
         writes = gen_cases.place_edge_writes(setup, [], [(1, offset, addr, 5, strobe)], 96)
         assert writes == [(pair, addr, 5, strobe)], (hex(addr), strobe, offset, writes)
@@ -188,6 +189,20 @@ def test_run_clear_placement():
     assert [gen_cases.run_clear_pair(96, offset) for offset in offsets] == [95, 95, 96, 96, 96, 97, 97]
 
 
+def test_merge_mask():
+    setup = single_channel_setup(0x12345678, 4, lock_min=100, ratio=4, period=8)
+    samples = carrier(6 * 32, 0x12345678)
+    plain = run({"channels": 1}, setup, samples, [])
+    mask = atr_model.REG_MERGE_MASK
+    # Writes after the last pair of periods 3 and 5 act on those periods' merged errors.
+    masked = run({"channels": 1}, setup, samples, [(96, mask, 0xFFFFFFFF), (160, mask, 0)])
+    assert all(p["SW"] > 0 for p in plain[1:])
+    assert [p["merge_mask"] for p in masked] == [0, 0, 1, 1, 0, 0]
+    assert [p["SW"] for p in masked] == [q["SW"] if p["merge_mask"] == 0 else 0 for p, q in zip(masked, plain)]
+    assert [p["lock_status"] for p in masked] == [p["lock_status"] for p in plain]
+    assert (masked[3]["err_az"], masked[3]["err_el"], masked[3]["err_quality"]) == (0, 0, 0)
+
+
 def test_register_field_limits():
     receiver = Receiver(1)
     receiver.write(atr_model.REG_DEC_RATIO, 0)
@@ -367,6 +382,16 @@ def test_case_checks_catch_faults():
     assert gen_cases.run_clear_problems(case, setup, samples, periods) == [
         "a restart after the RUN clear at L +0 of period 2 that keeps the channels' state gives the same first merged error"]
 
+    case, setup, periods = written_case(gen_cases.case_merge_mask)
+    masked = [p for p in periods if p["merge_mask"] == (1 << gen_cases.CHANNELS) - 1]
+    masked[0]["err_quality"] = 1
+    for period in periods:
+        if period["merge_mask"] and not period["merge_mask"] & period["lock_status"]:
+            period["merge_mask"] = 0
+    assert gen_cases.check(case, setup, periods) == [
+        f"every locked channel masked, but not zero in the period ending at pair {masked[0]['last_pair']}",
+        "no period with a mask over unlocked channels alone"]
+
     case, setup, periods = written_case(gen_cases.case_saturation)
     for period in periods:
         period["MEAN_AZ"] = max(-32767, min(32767, period["MEAN_AZ"]))
diff --git a/tests/cases/merge_mask/edge_writes.hex b/tests/cases/merge_mask/edge_writes.hex
new file mode 100644
index 0000000..d37cc40
--- /dev/null
+++ b/tests/cases/merge_mask/edge_writes.hex
@@ -0,0 +1,7 @@
+// generated by model/gen_cases.py
+00020c0f001c00000081
+00030e0f001c00000006
+00050b0f001cffffffff
+00060d0f001c00000000
+00080c0f001c0000003f
+00090c0f001c00000000
diff --git a/tests/cases/merge_mask/expect.hex b/tests/cases/merge_mask/expect.hex
new file mode 100644
index 0000000..9b395eb
--- /dev/null
+++ b/tests/cases/merge_mask/expect.hex
@@ -0,0 +1,11 @@
+// generated by model/gen_cases.py
+003f024afcd3ff
+003f020afd01ff
+003f01d3fcfaff
+003f015dfc94ff
+003f0000000000
+003f0000000000
+003f00bdfcf1ff
+003f0000000000
+003f002afcdcff
+003ffff9fcc8ff
diff --git a/tests/cases/merge_mask/meta.hex b/tests/cases/merge_mask/meta.hex
new file mode 100644
index 0000000..bbaf72a
--- /dev/null
+++ b/tests/cases/merge_mask/meta.hex
@@ -0,0 +1,6 @@
+// generated by model/gen_cases.py
+0000005b
+00000420
+00000002
+0000000a
+00000006
diff --git a/tests/cases/merge_mask/run_writes.hex b/tests/cases/merge_mask/run_writes.hex
new file mode 100644
index 0000000..c8d4489
--- /dev/null
+++ b/tests/cases/merge_mask/run_writes.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py
+00000014000c00000005
+000002b5001c000000c0
diff --git a/tests/cases/merge_mask/samples.hex b/tests/cases/merge_mask/samples.hex
new file mode 100644
index 0000000..2dacf2d
--- /dev/null
+++ b/tests/cases/merge_mask/samples.hex
@@ -0,0 +1,1057 @@
+// generated by model/gen_cases.py
+12401400c015
+015ff7ff1ffa
+003003ffbfe0
+00bff701afd2
+012009fceff4
+01501000ffff
+ffcff0006ff0
+00a000005ff8
+0b90e4ff4010
+01a007ff1ff2
+000000015fde
+004000031ff1
+005013fe6fd9
+ffc01e009004
+001ff400f000
+001006004ffd
+fe112cff1008
+00d012001fee
+ffe001021ff7
+00600d031019
+ff800d009fd0
+fee01b00600c
+008ff201200c
+000005001002
+f170befedffa
+ffc01c00cff5
+003ffd01d015
+ffc00901502e
+ff2006026fed
+fe7001ffc009
+01200400000c
+ff6ffdffe002
+ed7fe3ff5fe7
+fee01300a000
+003003008023
+ff200afec02d
+ff3ff002c00d
+fedfedff4003
+005011ff500a
+ff9ffcffe003
+f41f1b007fef
+fe500000a00d
+002ffbfeb01e
+ff2003fcd011
+ffdfec01a026
+004fe9ff8ffb
+ff900ffef003
+fffff3000003
+01ceda014ffb
+ff2feaffe00f
+000ff9fdb006
+ff7ff2fd5feb
+008feeff802e
+017fedfffff2
+ff400cff6ff5
+004ff9fffff6
+0e1f45015009
+007fe5ff4003
+ffe001fe1fec
+ffdff4feffd0
+015ffafda018
+01e003008ff3
+ff4ffcffdfef
+00effb003ffc
+12802200a012
+010ff1fee002
+ffb001ffefd7
+008ff9017fd2
+00d00afd7ffa
+00d014008ffe
+ff8ff0006ff0
+007004000ffc
+0b60ebff7016
+019004ff7ff0
+000002013fe6
+00dfff030fef
+002015febfda
+ffe01600b000
+005ff100bfff
+002006005002
+fd7123fef00a
+007015002fec
+ffc003020ff9
+00800702b016
+ff800d00afd3
+fee01a00200a
+00dffc00300b
+ffb006002002
+f150b3ff1ff4
+ff601900effa
+003fff01e013
+00100e01302f
+fed004024fe7
+fe9ff7ffc007
+00e008009011
+ffc003004004
+edafdcff9ff1
+fef01000d005
+002001007022
+ff800bfea02a
+ff0ff6030006
+fefff1ff9009
+00a00bff7012
+ff5ff7000001
+f50f1b005fef
+fe7ff700700e
+004ffcfee020
+ff0001fd600a
+ff8ff1018027
+006fe2ffcffb
+ffd010ff5003
+ffcff6ff9000
+02cedb015ff7
+ff8fe6ffc011
+002ffffe0005
+ff3ff3fd7fe8
+00fff7ff302b
+013feefffffa
+ff100bff7ff3
+008ff7ffa000
+0f1f4b01000a
+00dfe8ff500a
+001002fe2fec
+fffff5fecfcf
+014001fd501d
+012fff008ff4
+ff2ffafffff3
+005ff7ff8ffd
+124026008015
+011ff6ff7ffd
+ffeffbffdfdc
+009ff9018fd7
+00e00bfd2ff3
+012010006ffa
+ffbfef009ff0
+00b005000ffd
+0b00f3ffa013
+016002ff4ff4
+001001013fe8
+00f00002fff0
+009011feefd5
+ffc01700d003
+002fed00effc
+005009005001
+fd2123fea00a
+00f018006ff4
+ffeffd020ff5
+00600d02a019
+ff700d00afd9
+fea01300300c
+00fff500a002
+00200a002005
+f0c0b2fe8ff4
+ff401700dffb
+000ffc01d016
+00300b011027
+fee001024fec
+fe4ffeffe009
+00d00d00100e
+ff7004000000
+edbfccff7fe6
+fe800f00b002
+002ffd00502a
+ff800afea02c
+ff4ff602b00c
+feefedff1003
+00700bff500d
+ff5ffdffa001
+f57f10006feb
+fe8ffb00200b
+fff001fe901b
+ff9004fce011
+ffefef017024
+002fe9ff5fff
+ffb010ff1005
+ff8ff2ffd001
+035edf010ff9
+ffafeaffe00f
+002ffffe2003
+ffaff6fd6fea
+008ff2ff502b
+013ff1ff7ff0
+ff5008ff2ff4
+004ffbfffff8
+0f2f52016004
+009febff6005
+006001fe7ff0
+003ff4ff0fd0
+012ffefdd01b
+01a005009ff9
+fecffaffbff5
+00bffbffeffe
+127032008013
+01aff7fefffd
+fff001ffdfe0
+00dff3019fd7
+00d00cfd8ff8
+01701a009ffd
+ff9ff0009ff6
+00dfff002ffa
+0ac0f5ff800a
+016004ffafea
+ffd001011fe7
+00effa02aff3
+ffc018febfda
+ffb015010002
+005ff1009ff9
+004008004ffc
+fcc127fec007
+00f017000ff2
+ffdffc021ffa
+00400502a017
+ffa00900efd6
+fec01200600a
+00dff600b00f
+ffd007000004
+f0d0a8ff0ff5
+ffb01a008ff7
+fff005017013
+fff00e00c02e
+fee001024fe3
+fe6ffbffb00c
+01100400700b
+ff4003003005
+ed9fc6ffdfee
+feb008010ffe
+000002004020
+ff4005feb02d
+ff6ff5025008
+ff0fecffc002
+00600bffb00f
+ff8ffdffe002
+f57f07008ff1
+fe7ff800b010
+000ffdfef01a
+ff4002fd000e
+ffefee017025
+002fe8ff9ffb
+ffc00cff2ffe
+ff9ff4ffa002
+037ede010ff3
+ff5fecffd00e
+002001fda003
+ff8ff5fd6feb
+00fff0ff6029
+011ff5002ff3
+ff000aff5ffc
+004ff5ffcfff
+0fcf58010004
+002fe5ff4008
+000003fe6fed
+004fedff3fcb
+017004fde014
+017002009ff3
+ff0ff8000fef
+00dffaffffff
+121042008010
+019fefff4000
+fffffdffdfdd
+00cff9019fd8
+00f005fd9ff9
+00b014006ffb
+000fed00eff2
+007005ffdfff
+09c0faff5014
+01600bffbff2
+ffdffe015fe8
+00b00702aff4
+fff01afe7fdd
+ffc01b00a004
+006fee010ffb
+005006001002
+fc2123fed00c
+00b016001ff0
+ff9000021ff9
+007008029016
+ff200c00dfd5
+feb01200600b
+00effd00c006
+ffc006ffe001
+f070a2ff5ffd
+ffa01700cff8
+00100101a014
+fff00b00a034
+fed001024fe0
+fe3ffcffa006
+010008002011
+ff700a003006
+edefc2ff9ff2
+fed00700f009
+00000200501d
+ffe00afe802c
+feeff302d007
+feefecff2008
+00a00fff300e
+ff3ffaffe004
+f62f0900bfed
+fe7ff800b00b
+ffd005fef018
+ff8ffcfd0013
+003ff501a01f
+009fe4ff4ff9
+ffd013ff0003
+ffeff8ffd002
+043edb00dff3
+ffdfe8ffe010
+005ffcfda004
+ff8ff6fd5ff0
+001ff3ff7025
+017ff1ffaff8
+fee001ff6ff7
+00aff6000003
+0fbf63011009
+00dfe8fef009
+003002fe4fe9
+006ff6fecfcf
+015002fdb019
+015005006fee
+ff2ffeffcfee
+008ffeffeffc
+11f04700d00c
+017ff8ff0ff5
+003fffffdfe2
+009ff4017fd7
+010006fd8ff5
+00c01400eff9
+ffaff1004ff6
+009004002ffa
+09b100fff011
+015008ffdff5
+ffe00100efe6
+00d00402bfed
+001013fe8fdf
+ffe01c00a004
+003ff200bff8
+004004003ffc
+fb711ffea003
+003012003ff0
+004000021fff
+00800502b015
+ff600c005fdb
+fe7010ffe009
+014ffd008005
+ffe007ffd004
+f03097ff2ff5
+ff7017008ff6
+ffe002019017
+ffa00d00b029
+fef003022fec
+fe8ffdff900d
+00d005008005
+ff8001ff8005
+ee0fb9ffbff0
+fe900d00f007
+fffff6009021
+ff8005fea026
+ff2ff7027004
+fecfe2ff9ffe
+007013ffa00a
+ff7ff7ffe009
+f6cf0500afee
+fe8ff400a005
+004ffdfef01b
+ff3000fd8008
+002feb018023
+005fe8ff1ffd
+ff700eff3003
+ffbff4ffb002
+04bee6013ffa
+ff4fea00400d
+002ffefe4006
+ff7ff9fd8fed
+00eff4ffa02b
+016ff2ffeffa
+ff5004ff6ffb
+000ff6001fff
+102f6b010009
+00cfeaff9008
+ffdffefe3ff1
+004ff4feefdb
+013002fdd017
+015004003ff8
+fecff9ffbff4
+00bffaffdffb
+12104d006014
+016ffaff8fff
+005004ffbfe5
+005ff9014fd8
+00900efd6ff9
+00e01700eff9
+ffcff0006ff3
+007007002ffb
+098103ff8012
+01900aff6ff1
+002001014fe8
+00e002023fed
+ffc014fe8fe3
+ffb015008000
+005ff100dff9
+00400b004ff8
+fac120ff2009
+00f01b005ff4
+00200201fff8
+007009027011
+fef012006fd6
+fe501200800a
+00effd00d005
+ff7007003003
+efd08dff4ffd
+ff601a005ff8
+000004018011
+ffd00900f02d
+feaffc01efed
+fe7ffaffb008
+00b00600300e
+ff9ffe001009
+ee4facffafee
+fe700900a003
+ffdffe00801d
+ff8005fec024
+ff0ff302700c
+ff0fe5ff500b
+003009ffa00e
+ffbffaffb001
+f71eff007fef
+fe6ff700a00e
+ffefffff001c
+ff7ffcfd400b
+000fed013027
+005feaff1004
+ffa00fff6005
+ffaffaffd000
+052ee600bff6
+ff3febffe007
+ffeffefe1005
+ff8ff6fd5fee
+00bff6ff1022
+016feeffefee
+ff3003ff3ffc
+009ff9ffbffc
+103f7500c00b
+007fe7ff4007
+fff000fe5fec
+002ff3feefd6
+00d001fdd014
+01a004006ff7
+ff2ff7ff9ff5
+006002002ff5
+119054008010
+014ff2ff2fff
+fff002ff6fe1
+00bff6012fd8
+014012fd7ffa
+00d011006ffa
+ffbff9005ff6
+00b002003004
+08e10affb010
+01600bff3ff8
+004fff011fe8
+00cfff02dff2
+ffc011fe8fe3
+ff501b006006
+00dfef00fffe
+00800b007000
+fa5118ff3002
+009018001ff3
+fff00301fff7
+00700702300a
+ff700a00bfd6
+feb013fff006
+011ff6009004
+ffa00bffd002
+ef8084ff0ffc
+ff201500bffb
+000ffc01d011
+00001001002a
+fedfff01efee
+feafffffd003
+00d00a00300b
+ff7006ffe004
+eeaf9fff8ff6
+fec00800bffd
+002ffc00401e
+ff800aff0026
+ff2ff5021006
+ff7fedff6006
+00100fffd011
+ff2002ffd006
+f77efb007feb
+fe5ff500400c
+007fffff101b
+ff4ffffd6010
+004fec01801f
+009fe5ff8fff
+ffa00aff4004
+ffcffaffa001
+05bee900dff3
+ff8feeffd00d
+002002fe7004
+000ff8fdaff1
+010ff2ff8020
+01afeeff9ffb
+ff0fffff3ffe
+001ff5ff7ffc
+10df8000d005
+009fedff4007
+004ffefe6ff3
+002ff5ff1fd6
+015002fdd018
+01a007003ff9
+ff3ff8ffeff1
+00c000002ff6
+11b06000800f
+016ff7ff3ffc
+ffe002ff8fe5
+011ff8010fd5
+00e00ffdcff8
+00b01700affc
+ff6ff3000ff0
+00c005fffffe
+07f10cffc00d
+01100cffaff7
+003fff011fe9
+00a007022fed
+ffa011fecfd6
+ff801b008008
+008fee00effd
+fff00f001fff
+f9f11cff300b
+009015002ff5
+000005020ffe
+005006029011
+fef00c009fdb
+fef00c007007
+00effc008004
+ff900b000000
+ef5081ff5ffa
+ff701300cff8
+ffffff01d00d
+ffe00c00e02a
+febffe023fe7
+feaffaffa008
+00d00800300a
+ff3000ffe004
+ee5f9dffdff4
+fe600300e001
+ffe00100701d
+ff8005fed025
+ff6ff4021004
+ff5fe8ff4001
+003015ff900b
+ff5ff7ffa004
+f7fef0006ff1
+fedff7003005
+004fffff401d
+ff3ffefde012
+002fef015020
+007fe8ffcffb
+ffa010ff1008
+003ff8ffe002
+064eea00dffa
+ffafe8004007
+ffb001fe0005
+ffaff7fd8fed
+00cff6ff2026
+019ff4ffcff7
+ff3000ff4ff7
+005ffaffbfff
+10bf7f00d009
+005fe3ff4005
+00a003fe7fef
+002ff1ff2fde
+010ffefde01b
+01b009003ff6
+ff0ff6fffff3
+00effbffe000
+112065005012
+016ff7ff4000
+ffe002ffcfe1
+013ffc012fde
+01000cfe1ff7
+011017008ffb
+001ff1007ff0
+00a005001ffc
+079112ffa009
+01900bff8ff4
+ff8ffd00ffe4
+00c003025feb
+000017fe9fe2
+ffb01500c009
+009fec006ffa
+000007002002
+f9c114ff2003
+00901c003fef
+001ffd01dff6
+00800a02a00f
+ff0006007fde
+fed00b002005
+010ffd008006
+000001008003
+eeb079ff2ffd
+ff801700dffa
+002ffa012010
+ffa011013024
+fee00301dfe7
+fe8ff9ffa00a
+00b007006009
+ff9002006002
+eebf96ff7fec
+fe5007008007
+ffd00300b01f
+ff9007fef025
+ff8ff2029006
+ff1fecff2005
+007014ffc004
+ffbffa001001
+f88ef0004ff1
+febff300700b
+002fffff4016
+ff5000fd9012
+001fe801601b
+00dfeaff6ffe
+ff400cff3003
+fffff4002fff
+06aee9011ff9
+ff9fe6ffe009
+004ffefe000a
+ffaff2fd5ff6
+013ff3ff9023
+01aff3ff9ff3
+fef002ff6ffa
+009ff9ffdffc
+110f87011005
+00afecff8007
+006ffbfe7ff0
+004ff3fe9fdc
+012001fde017
+01c00a004ff9
+ff5ff8ffcffe
+00affe002ffc
+11206f00400e
+019ff6febffe
+001002ff9fe3
+00fffd00efdc
+00700ffdbffa
+00b01800cff4
+ffeff0004ff9
+009008005ffb
+073112ff9011
+014008ff6ff6
+ffb004010fe5
+00a004026fed
+fff013fe5fe2
+ff701c009005
+00afef007ff7
+00200e002ffe
+f8f10efef007
+008019002ff3
+003ffe018ffa
+00500c02b00b
+ff1008ffefdc
+fe100b004003
+011ffd009004
+ff7006004007
+ef2071febffb
+ff3016006ff2
+00000001900c
+00000b013024
+feffff01dfe8
+fedff6ff500a
+00d00a00200c
+ff1003002002
+eeff8dff4fee
+fe800a00c003
+fffffe00401b
+fef008ff5029
+ff8ff5023004
+ff3fe5ff5005
+fff010ffa00a
+ff7ffd002005
+f92ef0005ff1
+fe7ff6007005
+000000fee01c
+ff3001fe1010
+006fec017020
+00afeaffbffe
+ff800efec008
+ffdff5ffeffe
+078eef010ff9
+ffefe4ffe00a
+ffe002fe5008
+ff7ff8fd6fee
+012ff8ffe028
+017ff3ffbff7
+fe9003ff1ffd
+003ff6ff9ffa
+113f97010000
+011fedff6004
+003001fe4ff1
+005ff4feffdb
+016001fe9019
+019008002ffa
+ff4ffa002ff0
+007ffcffdffd
+10c07700400d
+01affcff2ffa
+000005ffbfe5
+00fff800efda
+00900efdeffe
+00d016008ffd
+ffdff0002ff6
+00b007001ffe
+070117ffc012
+01700fffcff7
+fffffe010fe7
+00c000025ff0
+ff9017fe4fea
+ffa01d00a008
+00afef012ffc
+ffe00d007001
+f8610cff0007
+00b01b008ff2
+000ffc01cff9
+00600d02d00d
+fef00dffefde
+fe500c00600b
+00dffe007008
+ffe003001003
+ee7067ff6ffb
+ff801800dff4
+ffd001018012
+ffc00c014026
+fea00101bfe7
+fedff7ffb008
+00d008007006
+ff6003ff9007
+ef3f81ff7ff0
+fe100400a005
+001ffa006016
+ff600cff5025
+ff9ff2026009
+ffbfe3ff9003
+002011ffd007
+ffaffa001002
+f9aee9006ff1
+febffa00a00a
+004004ff1015
+ff9ffafdb013
+ffdfee01401e
+00afe4ffd000
+ff800eff7008
+ffcff7ffeffc
+07fef8010ff8
+ffbfe6ffe009
+ffeffcfdf007
+ffbff9fdfff0
+00eff4ffa01f
+01bff4ff9ffa
+ff2001ff2ff9
+008ffaffd002
+114f9a00d007
+00efe9ffa009
+ffe003fe8ff0
+007ff5ff0fdd
+013004fe3016
+01900f000ffb
+fefff9ffaff4
+00b000ffdffd
+10e084002012
+019fffff2fff
+ffe002ffbfe7
+009ff800cfdd
+00700efdfffd
+00a016009ffa
+ff7ff2006ff7
+009002004fff
+066117ff800d
+01800dff9ff6
+fff00400cfe9
+00a003028ff1
+ffa00dfe9fe8
+ff7015008003
+009ff8009ffa
+00100a005ffb
+f7d10fff2009
+005021ffdff2
+fffffd01fff7
+00500e02700f
+fee00b001fde
+fe600a005008
+00dffa00e006
+ffc005fff005
+ee7062feeffb
+ff501900eff8
+00400001e00f
+ffb009010026
+fecffc01ffec
+fe1ffcffb00d
+00900700300e
+ff5003ffdfff
+ef9f80ff7fef
+fe700400b001
+003fff007018
+ff3003ff4023
+ff6ff1023001
+ff7fe8ff7004
+000010ffd00f
+ff7ff8000002
+f9eee3006fec
+fecff200c004
+000fffff4017
+ffbffbfde01b
+005fed01901b
+00cfe2ffbffe
+ffa009ff8005
+ffdffbffb002
+081ef9010ff4
+ffcfddff9010
+000003fe4005
+ff7ffafdcff6
+00eff7ff8025
+01bffd000ff6
+ff5fffffd000
+007ffafffff7
+116fa600f009
+013ff1ff7009
+000003fecfee
+004ff2fe8fe1
+011003fe6016
+01200c002ff8
+fefffcff8ff1
+00bffe001ffe
+10a087005017
+018ffdff4ffd
+004000ffbfe8
+00cffd00cfdb
+00400cfdaffd
+00801d007ff5
+ffdfed002ff1
+00800b003000
+057120ffd00a
+01900bff4ff9
+002fff00bfe4
+00e002027ff0
+ffe013fe9fe3
+ff201500d004
+00cfee00dffa
+ffe00cffeffe
+f75107ff5008
+007018008ff4
+006ffe01eff9
+00100c02700e
+fea00a007fd8
+fe900c004009
+00fffc00e001
+ff7008ffe003
+ee5055feffff
+ff4016009ff7
+fff00301c00a
+ffa00c013026
+feaffb01cfe4
+fe9ff3ffe00c
+010006005008
+ff5ffe003008
+ef7f70ff3ff1
+febffe00efff
+ffefff006017
+fef005ff7029
+ff5ff1026ffd
+ff7fe5ff6002
+ffc00fffe009
+ff8ffbffd005
+fa5ee5007ff0
+fecfee008005
+008fffff2017
+ff5ffbfda00e
+002ff201a01d
+010feaff6ffc
+ff800dff1008
+001ff3ff6003
+08eefb00effb
+ffcfeafff00c
+002ffcfe400a
+002ff5fd6ff9
+00eff6ffd026
+01bff9000ff8
+ff5000ff4ff9
+008ff6000ffe
+11efad00f004
+00cfeaff600a
+000ffffe6ff7
+003ff4feffe0
+015006fe9017
+01900c003ff2
+ff7ff7ff9ff3
+00b002ffefff
+10309000700f
+018ffdff5001
+004004ff6fe2
+00eff500afd5
+00800efdcffd
+003018006ffc
+fffff6002ff4
+001005001ffc
+052124ffb00f
+017012ff5ff4
+004002009fe9
+00b004023fef
+ffc00efe1fe3
+ff401400c006
+005ff3006fff
+fff00b005fff
+f6e108fed005
+00201d001ff2
+fff002021ff9
+000008028003
+ff300d000fdb
+fe900600400c
+00dffb00cffd
+ffd003000003
+ee104dff0ffd
+ff5013005ff8
+ffdffd01500a
+ff800d011025
+feeffb019fe5
+fe5ff800100c
+00d00d004009
+ff6003ffd002
+efff70ff8ff6
+fec003006002
+fffffa00a019
+fef005ff502b
+ff1ff0023000
+ffbfe8ffc001
+002010ffb009
+ff9ffcffd004
+fb2ee6005fef
+feafed006006
+000ffdff001b
+ff5ffafdc01c
+007fef01701a
+00bfe3ff6ffe
+ff6015ff8004
+ffdff5ff9004
+095eff00eff4
+ffafe7ffa00e
+002003fe0007
+ff9ff3fd6ff6
+00bff6002025
+016ff6fffff8
+ff0001ff6ff8
+00dff9ffdffb
+11ffb500f002
+010feeff900e
+000002fe9ff0
+004ff8feefdc
+014003feb018
+01700cfffff3
+feeff2ffeff6
+00cffffffffb
+10309800900c
+018001ff5fff
+ffefffff5fe9
+00affb00dfd5
+00b00efd8002
+00d01e009ff9
+ff9ff3007ff7
+004004009ffc
+04b11d00100d
+011011ff8ff4
+000ffd00ffea
+007006026fea
+ff8011fe6fe7
+ff000e006001
+009ff100dff9
+00400b005003
+f6a0feff300f
+007018ffdff4
+00000201bff5
+00500d02800d
+ff0009ffdfdb
+fe7007006007
+00f002007005
+ffd008000004
+ee0046ff1ffa
+fee01000bff5
+00000301800a
+ffc00501b026
+fecffc01cfec
+fe8ff2ffc008
+00900700300b
+ff7ffe002000
+f08f66ff8fee
+fe6003007005
+ffffff00901d
+ff3006ff6027
+ff2ff1024ffd
+ff7fe6ff6001
+fff00fffb00a
+ffaff5ffd006
+fbaee2002fef
+febff3005004
+ffbffdff201b
+ff4ff4fdb01b
+008fea019015
+00cfe9ff7ffe
+ff500fff4006
+ffeff7000ffd
+09cf0500aff8
+ffbfe900300b
+003000fe400c
+ffdff5fd7ff1
+012ffc001021
+016ff8fffff7
+ff1005ffa002
+00affcffdffa
+123fc2010006
+010ff2ff7010
+002ffcfe4ff3
+007ffafe7fd8
+00f00cfe6018
+01b010005ff8
+ff5ff8ffcff4
+00f000002ffc
+0f50a200a00c
+01aff8ff3002
+003ffeff3fe8
+00b00000cfde
+00800ffd9003
+00b018009ffe
+ffeff6004ff4
+006007005ffb
+03c120ffb010
+01300fff7ff5
+000ffc009fe8
+00e00c01dfec
+ffd013fe1fe7
+ff301d009001
+00dff600b000
+ffc007003002
+f5e0faff0006
+003015002ff0
+001ffe01cff8
+ffe011025005
+ff1005ffbfdb
+fe800a004008
+00affb00a000
+ff900a001003
+edb043feeffb
+fef013008ff5
+00100301b00e
+ff8009019020
+ff1ffc01bfe1
+fecff1003008
+00d00b001009
+ff9003fff002
diff --git a/tests/cases/merge_mask/setup.hex b/tests/cases/merge_mask/setup.hex
new file mode 100644
index 0000000..dd12bd9
--- /dev/null
+++ b/tests/cases/merge_mask/setup.hex
@@ -0,0 +1,92 @@
+// generated by model/gen_cases.py
+00080000000f
+000c0000000b
+10000404ea4b
+100400000006
+10080000012c
+10402404ea4b
+104400000006
+10480000012c
+10804404ea4b
+108400000006
+10880000012c
+10c06404ea4b
+10c400000006
+10c80000012c
+11008404ea4b
+110400000006
+11080000012c
+1140a404ea4b
+114400000006
+11480000012c
+1180c404ea4b
+118400000006
+118800007fff
+11c0e404ea4b
+11c400000006
+11c800007fff
+001c00000002
+82041a047039
+82081f9f6ec6
+820c25266d0c
+82102a946b0b
+82142fe768c5
+8218351b663b
+821c3a2d636e
+82203f196062
+8684a2a4bc82
+86889f11c1c1
+868c9bc9c730
+869098cecccb
+86949625d28e
+869893cdd874
+869c91c9de79
+86a0901be499
+8b04c04ba005
+8b08bdb6a1c9
+8b0cbb2ea39e
+8b10b8b2a585
+8b14b644a77d
+8b18b3e4a986
+8b1cb192ab9f
+8b20af4fadc8
+8f847151eb43
+8f88703ee612
+8f8c6eeee0ee
+8f906d62dbdb
+8f946b9ad6dc
+8f986998d1f3
+8f9c675dcd23
+8fa064eac86f
+90048ce6fb3b
+90088cd3fdbb
+900c8ccd003d
+90108cd502be
+90148ceb053f
+90188d1007bf
+901c8d420a3e
+90208d820cbc
+94846999d1f4
+948866becbe4
+948c638ac602
+94906000c051
+94945c22bad8
+949857f5b59b
+949c537cb09e
+94a04ebbabe6
+99048d3ef5ec
+99088cf7f9d8
+990c8cd2fdc5
+99108cd001b2
+99148cf005a0
+99188d32098b
+991c8d970d74
+99208e1d1159
+9d8439809c2d
+9d88351e99c7
+9d8c30a39792
+9d902c10958f
+9d94276893c0
+9d9822ad9225
+9d9c1de290be
+9da019088f8d
