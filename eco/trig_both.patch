--- a/design.json
+++ b/design.json
@@ -58,7 +58,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "eco/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -6,6 +6,8 @@
 
     python3 -m model.acq_model --case tests/cases/NAME.json --out DIR
 
+``python3 -m model.acq_model --selftest`` checks the trigger events and the register view of both cores.
+
 Case description
 ----------------
 
@@ -36,6 +38,13 @@
 ``cfg_trig_fall``    1 when a falling edge of ``trig_in`` triggers (release 1.2), 0 for a rising
                      edge. The stream does not depend on it. A case without it triggers on the
                      rising edge, and its settings file has no line for it.
+``cfg_trig_both``    1 when both edges of ``trig_in`` trigger (release 2.2, ``acq_core`` only), 0
+                     for the edge of ``cfg_trig_fall``. The stream does not depend on it.
+``trig_level``       the level of ``trig_in`` at the start, 0 (default) or 1
+``edge_trials``      list of trials run in order while armed, each an object with ``kind``,
+                     ``trig_in`` (the level after it) and, for a ``CONFIG`` write,
+                     ``trig_fall`` and ``trig_both`` (the values written). The model judges each
+                     from the event formula, and only the last may trigger, at the trigger set.
 ``stop_set``         completed sets at the stop, or null (default) to stop after the capture has
                      ended by its block count
 ``tready_holds``     list of ``[a, b]``: ``m_axis_tready`` is low while ``a <= SET_COUNT < b``
@@ -43,6 +52,22 @@
 ``bench``            object of integers that the model passes on to the testbench unread
 ===================  ===========================================================================
 
+A case that gives ``cfg_trig_both``, ``trig_level`` or ``edge_trials`` is a case of release 2.2,
+and its settings file also carries the register view of its core and the trials.
+
+Trials, each an object with ``kind``:
+
+==========  ==========================================================================================
+kind        what the testbench does
+==========  ==========================================================================================
+``held``    writes ``CONFIG`` while ``trig_in`` holds its level
+``same``    writes ``CONFIG`` so that ``trig_in`` changes in the cycle in which the write takes effect,
+            sampled at the edge that loads the register (W); the new values judge the change
+``before``  writes ``CONFIG`` so that ``trig_in`` changes one cycle earlier, sampled at W - 1; the old
+            values judge it
+``edge``    changes ``trig_in`` without a write
+==========  ==========================================================================================
+
 Stimuli, each an object with ``kind``:
 
 ==============  =====================================================================================
@@ -115,6 +140,14 @@
 0x18     sum of the strobe gaps, in cycles
 0x19     ``cfg_trig_fall``, only in a case that gives it
 0x1A     ``ring_depth``, only in a case that gives it
+0x1B     ``cfg_trig_both``, only in a case of release 2.2, as are the lines below
+0x1C     ``trig_level``
+0x1D     ``ID`` of the core
+0x1E     ``CONFIG`` bits 15:0 whose write is refused
+0x1F     number of trials, at most 16
+0x30     trials, one a line: bit 0 ``trig_fall``, bit 1 ``trig_both``, bit 2 the level of
+         ``trig_in`` after the trial, bits 5:4 the kind (0 ``held``, 1 ``same``, 2 ``before``,
+         3 ``edge``), bit 8 set when the trial triggers
 =======  =====================================================================================
 """
 
@@ -135,11 +168,66 @@
 LATENCY_SETS = 2
 NONE = 0xFFFF_FFFF
 
+# Register view by ring depth. The standard core takes TRIG_BOTH in CONFIG bit 5 (release 2.2);
+# the deep core keeps PRETRIG_HIGH in bit 4 and has no TRIG_BOTH.
+IDENTITY = {256: 0x4B46_0103, 512: 0x4B46_0182}
+CONFIG_RESERVED = {256: 0xFFD0, 512: 0xFFE0}
+TRIG_BOTH_DEPTHS = (256,)
+MAX_TRIALS = 16
+TRIAL_KINDS = {"held": 0, "same": 1, "before": 2, "edge": 3}
+TRIALS_ADDRESS = 0x30
+
 
 class CaseFormatError(Exception):
     pass
 
 
+def trigger_event(sample, previous, trig_fall, trig_both):
+    """An event of trig_in from its two samples, under the TRIG_FALL and TRIG_BOTH of that cycle."""
+    if trig_both:
+        return sample ^ previous
+    return (sample ^ trig_fall) & (1 - (previous ^ trig_fall))
+
+
+def config_refused(word, ring_depth):
+    return (word & CONFIG_RESERVED[ring_depth]) != 0
+
+
+def judge_trials(trials, trig_fall, trig_both, level, ring_depth):
+    """Outcome of each trial in order, from the settings and trig_in level at the start."""
+    outcomes = []
+    for number, trial in enumerate(trials):
+        unknown = set(trial) - {"kind", "trig_in", "trig_fall", "trig_both"}
+        kind = trial.get("kind")
+        if unknown or kind not in TRIAL_KINDS:
+            raise CaseFormatError(f"trial {number} is not understood")
+        new_level = int(trial["trig_in"])
+        new_fall = int(trial.get("trig_fall", trig_fall))
+        new_both = int(trial.get("trig_both", trig_both))
+        if {new_level, new_fall, new_both} - {0, 1}:
+            raise CaseFormatError(f"trial {number}: trig_in, trig_fall and trig_both are 0 or 1")
+        if new_both and ring_depth not in TRIG_BOTH_DEPTHS:
+            raise CaseFormatError(f"trial {number}: a ring of {ring_depth} has no TRIG_BOTH")
+        if kind == "edge" and ("trig_fall" in trial or "trig_both" in trial):
+            raise CaseFormatError(f"trial {number}: an edge trial writes nothing")
+        if kind == "held" and new_level != level:
+            raise CaseFormatError(f"trial {number}: trig_in must hold in a held trial")
+        if kind != "held" and new_level == level:
+            raise CaseFormatError(f"trial {number}: trig_in must change in a {kind} trial")
+        if kind == "before":
+            judged_fall, judged_both = trig_fall, trig_both
+        else:
+            judged_fall, judged_both = new_fall, new_both
+        outcomes.append(trigger_event(new_level, level, judged_fall, judged_both))
+        trig_fall, trig_both, level = new_fall, new_both, new_level
+    return outcomes
+
+
+def trial_word(trial, outcome, trig_fall, trig_both):
+    return (int(trial.get("trig_fall", trig_fall)) | int(trial.get("trig_both", trig_both)) << 1
+            | int(trial["trig_in"]) << 2 | TRIAL_KINDS[trial["kind"]] << 4 | outcome << 8)
+
+
 def modulator_bits(stimulus, count, seed):
     kind = stimulus.get("kind")
     if kind == "sine":
@@ -209,8 +297,8 @@
 def run_case(case):
     """Lines of every vector file of one case, without their first line, and a one-line summary."""
     unknown = set(case) - {"description", "seed", "strobes", "gap", "channels", "trigger_set", "cfg_pretrig",
-                           "cfg_post_blocks", "cfg_trig_fall", "stop_set", "tready_holds", "dropped_blocks",
-                           "ring_depth", "bench"}
+                           "cfg_post_blocks", "cfg_trig_fall", "cfg_trig_both", "trig_level", "edge_trials",
+                           "stop_set", "tready_holds", "dropped_blocks", "ring_depth", "bench"}
     if unknown:
         raise CaseFormatError(f"unknown keys {sorted(unknown)}")
     depth = case.get("ring_depth")
@@ -253,6 +341,19 @@
     trig_fall = case.get("cfg_trig_fall")
     if trig_fall is not None and trig_fall not in (0, 1):
         raise CaseFormatError("cfg_trig_fall is 0 or 1")
+    release_2_2 = any(key in case for key in ("cfg_trig_both", "trig_level", "edge_trials"))
+    trig_both = case.get("cfg_trig_both", 0)
+    level = case.get("trig_level", 0)
+    trials = case.get("edge_trials", [])
+    if trig_both not in (0, 1) or level not in (0, 1):
+        raise CaseFormatError("cfg_trig_both and trig_level are 0 or 1")
+    if trig_both and ring_depth not in TRIG_BOTH_DEPTHS:
+        raise CaseFormatError(f"a ring of {ring_depth} has no TRIG_BOTH")
+    if len(trials) > MAX_TRIALS:
+        raise CaseFormatError(f"at most {MAX_TRIALS} edge trials")
+    outcomes = judge_trials(trials, trig_fall or 0, trig_both, level, ring_depth)
+    if trials and (outcomes[:-1] != [0] * (len(trials) - 1) or outcomes[-1] != (settings.trigger_set is not None)):
+        raise CaseFormatError(f"the trials trigger at {outcomes}, where only the last may, at the trigger set")
     result = capture.capture(outputs, settings, margin=LATENCY_SETS)
 
     # The stream must decode to the blocks that were coded
@@ -293,10 +394,16 @@
     done = (result.done_time + LATENCY_SETS) * capture.CYCLES_PER_SET + capture.BURST_BEATS if result.blocks else 0
     cfg.append((int(done), "cycles from the first strobe to the last beat, an estimate"))
     cfg.append((sum(gaps), "strobe gap cycles"))
-    if trig_fall is not None or depth is not None:
+    if trig_fall is not None or depth is not None or release_2_2:
         cfg.append((NONE if trig_fall is None else trig_fall, "cfg_trig_fall"))
-    if depth is not None:
-        cfg.append((depth, "ring_depth"))
+    if depth is not None or release_2_2:
+        cfg.append((NONE if depth is None else depth, "ring_depth"))
+    if release_2_2:
+        cfg.append((trig_both, "cfg_trig_both"))
+        cfg.append((level, "trig_level"))
+        cfg.append((IDENTITY[ring_depth], "ID"))
+        cfg.append((CONFIG_RESERVED[ring_depth], "reserved CONFIG bits"))
+        cfg.append((len(trials), "edge trials"))
 
     lines = {
         "strobes": [f"{(gap << 16) | word:08x}" for gap, word in zip(gaps, words)],
@@ -307,6 +414,13 @@
     if bench:
         lines["cfg"].append("@20")
         lines["cfg"].extend(f"{value & NONE:08x} // {name}" for name, value in bench.items())
+    if trials:
+        lines["cfg"].append(f"@{TRIALS_ADDRESS:x}")
+        fall, both = trig_fall or 0, trig_both
+        for number, (trial, outcome) in enumerate(zip(trials, outcomes)):
+            lines["cfg"].append(f"{trial_word(trial, outcome, fall, both):08x} // trial {number}: {trial['kind']}, "
+                                f"{'trigger' if outcome else 'no trigger'}")
+            fall, both = int(trial.get("trig_fall", fall)), int(trial.get("trig_both", both))
     long_run = " (long run)" if sum(gaps) > SHORT_RUN_CYCLES else ""
     ring = "" if depth is None else f"ring of {depth}, "
     summary = (f"{ring}{count} strobes{long_run}, {sum(gaps)} cycles, {sets} sets, {len(result.words)} beats, "
@@ -327,11 +441,69 @@
     return file_texts(path.stem, lines, generator), summary
 
 
+def selftest():
+    """The event formula, the worked cases of a write that meets an edge, and the register view."""
+    failures = []
+    checks = 0
+
+    def check(condition, text):
+        nonlocal checks
+        checks += 1
+        if not condition:
+            failures.append(text)
+            print(f"FAILED: {text}", file=sys.stderr)
+
+    # Events: (sample, previous) is (1, 0) for a rising edge and (0, 1) for a falling one
+    for fall in (0, 1):
+        check(trigger_event(1, 0, fall, 1) == 1 and trigger_event(0, 1, fall, 1) == 1,
+              f"TRIG_BOTH 1, TRIG_FALL {fall}: both edges trigger")
+        check(trigger_event(1, 0, fall, 0) == 1 - fall and trigger_event(0, 1, fall, 0) == fall,
+              f"TRIG_BOTH 0, TRIG_FALL {fall}: only the selected edge triggers")
+        for both in (0, 1):
+            check(trigger_event(0, 0, fall, both) == 0 and trigger_event(1, 1, fall, both) == 0,
+                  f"TRIG_FALL {fall}, TRIG_BOTH {both}: a steady trig_in makes no event")
+
+    # A write of TRIG_BOTH that meets a falling edge with TRIG_FALL 0: the change sampled at W is judged
+    # by the new value, the one sampled at W - 1 by the old one
+    for kind, start, expected in (("same", 0, 1), ("before", 0, 0), ("same", 1, 0), ("before", 1, 1)):
+        outcome = judge_trials([{"kind": kind, "trig_in": 0, "trig_fall": 0, "trig_both": 1 - start}], 0, start, 1, 256)
+        check(outcome == [expected], f"TRIG_BOTH {start} to {1 - start} with a falling edge, {kind}: {outcome}")
+    outcome = judge_trials([{"kind": "held", "trig_in": 1, "trig_both": 1}, {"kind": "held", "trig_in": 1, "trig_both": 0},
+                            {"kind": "edge", "trig_in": 0}], 0, 0, 1, 256)
+    check(outcome == [0, 0, 0], f"TRIG_BOTH changed while trig_in is held high, then a falling edge: {outcome}")
+    try:
+        judge_trials([{"kind": "held", "trig_in": 0, "trig_both": 1}], 0, 0, 0, 512)
+        check(False, "the deep core takes no TRIG_BOTH")
+    except CaseFormatError:
+        check(True, "the deep core takes no TRIG_BOTH")
+
+    # Register view and the version rule on ID bits 6:0
+    for depth, deep, minor in ((256, 0, 3), (512, 1, 2)):
+        identity = IDENTITY[depth]
+        check(identity >> 16 == 0x4B46 and identity >> 8 & 0xFF == 1 and identity >> 7 & 1 == deep
+              and identity & 0x7F == minor, f"ring of {depth}: ID 0x{identity:08X}")
+        check((identity & 0x7F >= 3) == (depth in TRIG_BOTH_DEPTHS), f"ring of {depth}: TRIG_BOTH by the version rule")
+    for bit in range(16):
+        check(config_refused(1 << bit, 256) == (bit == 4 or bit >= 6), f"standard core, CONFIG bit {bit}")
+        check(config_refused(1 << bit, 512) == (bit >= 5), f"deep core, CONFIG bit {bit}")
+    check(not config_refused(0xFFFF_002F, 256) and not config_refused(0xFFFF_001F, 512),
+          "post-trigger blocks and every defined bit are accepted")
+
+    print(f"acq_model selftest: {checks - len(failures)} of {checks} checks passed")
+    return 1 if failures else 0
+
+
 def main():
     parser = argparse.ArgumentParser(description="Model of the acquisition core: case description to vectors")
-    parser.add_argument("--case", required=True, help="case description (JSON)")
-    parser.add_argument("--out", required=True, help="folder for the vector files")
+    parser.add_argument("--case", help="case description (JSON)")
+    parser.add_argument("--out", help="folder for the vector files")
+    parser.add_argument("--selftest", action="store_true",
+                        help="check the trigger events and the register view, and exit non-zero on a fault")
     args = parser.parse_args()
+    if args.selftest:
+        return selftest()
+    if not args.case or not args.out:
+        parser.error("--case and --out are needed")
     try:
         texts, summary = generate(args.case, "model/acq_model.py")
     except (capture.CaseError, CaseFormatError, KeyError, ValueError) as error:
--- a/rtl/acq_ctrl.sv
+++ b/rtl/acq_ctrl.sv
@@ -63,9 +63,10 @@
   localparam logic [9:0] ADDR_LOST_CIC      = 10'd12;
   localparam logic [9:0] ADDR_LOST_RING     = 10'd13;
 
-  // The deep ring sets bit 7 of the minor version and takes PRETRIG_HIGH in CONFIG bit 4.
-  localparam logic [31:0] IDENTITY = (RING_DEPTH == 512) ? 32'h4B46_0182 : 32'h4B46_0102;
-  localparam int CONFIG_RESERVED = (RING_DEPTH == 512) ? 5 : 4;
+  // The deep ring sets bit 7 of the minor version and takes PRETRIG_HIGH in CONFIG bit 4. The standard
+  // core takes TRIG_BOTH in CONFIG bit 5 (minor version 3); the deep core has none.
+  localparam logic [31:0] IDENTITY = (RING_DEPTH == 512) ? 32'h4B46_0182 : 32'h4B46_0103;
+  localparam bit HAS_TRIG_BOTH = (RING_DEPTH != 512);
 
   // Gray order, so that clear or run is state[0] alone
   localparam logic [1:0] STATE_IDLE     = 2'b00;
@@ -145,7 +146,7 @@
     if (word == ADDR_CTRL) begin
       reserved_set = |host_wdata[31:3];
     end else if (word == ADDR_CONFIG) begin
-      reserved_set = |host_wdata[15:CONFIG_RESERVED];
+      reserved_set = HAS_TRIG_BOTH ? (|host_wdata[15:6] | host_wdata[4]) : |host_wdata[15:5];
     end
   end
 
@@ -169,6 +170,7 @@
   logic                    pretrig_high;
   logic        config_trig_enable;
   logic        config_trig_fall;
+  logic        config_trig_both;
   logic [15:0] config_post_blocks;
   logic        config_load;
   logic        config_clk;
@@ -195,11 +197,13 @@
       config_pretrig     <= '0;
       config_trig_enable <= 1'b0;
       config_trig_fall   <= 1'b0;
+      config_trig_both   <= 1'b0;
       config_post_blocks <= 16'd0;
     end else begin
       config_pretrig     <= pretrig_field;
       config_trig_enable <= host_wdata[2];
       config_trig_fall   <= host_wdata[3];
+      config_trig_both   <= HAS_TRIG_BOTH & host_wdata[5];
       config_post_blocks <= host_wdata[31:16];
     end
   end
@@ -207,6 +211,7 @@
   assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_pretrig));
   assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_trig_enable));
   assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_trig_fall));
+  assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_trig_both));
   assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_post_blocks));
 
   // Control state
@@ -325,8 +330,9 @@
     end
   end
 
-  // Both samples see the same select, so a change of TRIG_FALL alone never makes an edge.
-  assign trig_edge = (trig_sample ^ config_trig_fall) & ~(trig_previous ^ config_trig_fall);
+  // Both samples see the same select, so a change of TRIG_FALL or TRIG_BOTH alone never makes an edge.
+  assign trig_edge = config_trig_both ? (trig_sample ^ trig_previous)
+                                      : (trig_sample ^ config_trig_fall) & ~(trig_previous ^ config_trig_fall);
   assign take_trigger = running & armed & ~stopping & (trigger_command | (trig_edge & config_trig_enable));
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -708,8 +714,8 @@
   always_comb begin
     case (word)
       ADDR_ID:            read_value = IDENTITY;
-      ADDR_CONFIG:        read_value = {config_post_blocks, 11'd0, pretrig_high, config_trig_fall, config_trig_enable,
-                                        config_pretrig[1:0]};
+      ADDR_CONFIG:        read_value = {config_post_blocks, 10'd0, config_trig_both, pretrig_high, config_trig_fall,
+                                        config_trig_enable, config_pretrig[1:0]};
       ADDR_STATUS:        read_value = status;
       ADDR_SET_COUNT:     read_value = set_count;
       ADDR_SET_FIRST:     read_value = set_first;
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Write the testbench vectors of every case description in tests/cases, or check them with --check."""
+"""Write the testbench vectors of every case description in tests/cases and eco/cases, or check them with --check."""
 
 import argparse
 import sys
@@ -28,13 +28,13 @@
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--cases", action="append",
                         help="folder of the case descriptions, may be repeated "
-                             "(default: tests/cases and tests/cases/deep)")
+                             "(default: tests/cases, tests/cases/deep and eco/cases)")
     parser.add_argument("--check", action="store_true",
                         help="fail when a vector file differs from a fresh one, is missing or has no case")
     args = parser.parse_args()
 
     cases = ROOT / "tests" / "cases"
-    folders = [Path(folder) for folder in args.cases or [cases, cases / "deep"]]
+    folders = [Path(folder) for folder in args.cases or [cases, cases / "deep", ROOT / "eco" / "cases"]]
     descriptions = {folder: sorted(folder.glob("*.json")) for folder in folders}
     for folder, found in descriptions.items():
         if not found:
--- a/tb/acq_core_tb.sv
+++ b/tb/acq_core_tb.sv
@@ -21,16 +21,19 @@
   localparam logic [11:0] REG_LOST_CIC = 12'h030;
   localparam logic [11:0] REG_LOST_RING = 12'h034;
 
-  // The two cores differ in ring depth, ID and the cases they run
+  // The two cores differ in ring depth, ID and the cases they run. Release 2.2 adds TRIG_BOTH to the
+  // standard core only, and its cases are in eco/cases.
 `ifdef ACQ_CORE_DEEP
   localparam int RING_DEPTH = 512;
   localparam logic [31:0] ID_VALUE = 32'h4B46_0182;
   localparam string CASE_FOLDER = "tests/cases/deep/";
 `else
   localparam int RING_DEPTH = 256;
-  localparam logic [31:0] ID_VALUE = 32'h4B46_0102;
+  localparam logic [31:0] ID_VALUE = 32'h4B46_0103;
   localparam string CASE_FOLDER = "tests/cases/";
 `endif
+  localparam bit HAS_TRIG_BOTH = RING_DEPTH != 512;
+  localparam string ECO_FOLDER = "eco/cases/";
   localparam int RING_BLOCKS = RING_DEPTH / BLOCK_SAMPLES;
   localparam int BANK_WORDS = 4 * RING_DEPTH;
   localparam logic [31:0] CTRL_START = 32'h1;
@@ -254,10 +257,11 @@
     u_apb.read(address, data);
   endtask
 
-  // PRETRIG_HIGH (bit 4) carries bit 2 of the pre-trigger length, which only the deep core has
+  // PRETRIG_HIGH (bit 4) carries bit 2 of the pre-trigger length, which only the deep core has, and
+  // TRIG_BOTH (bit 5) only the standard one
   function automatic logic [31:0] config_word(int pretrig, bit trigger_enable, int post_blocks,
-                                              bit trigger_fall = 1'b0);
-    return {16'(post_blocks), 11'h0, 1'(pretrig >> 2), trigger_fall, trigger_enable, 2'(pretrig)};
+                                              bit trigger_fall = 1'b0, bit trigger_both = 1'b0);
+    return {16'(post_blocks), 10'h0, trigger_both, 1'(pretrig >> 2), trigger_fall, trigger_enable, 2'(pretrig)};
   endfunction
 
   task automatic read_status(output logic [31:0] status);
@@ -403,12 +407,13 @@
   // which adds at most one read of about 30 cycles.
   localparam int CLEAR_CYCLES_MAX = BANK_WORDS + 46;
 
-  task automatic begin_capture(int pretrig, int post_blocks, bit trigger_enable, bit trigger_fall = 1'b0);
+  task automatic begin_capture(int pretrig, int post_blocks, bit trigger_enable, bit trigger_fall = 1'b0,
+                               bit trigger_both = 1'b0);
     logic [31:0] status;
     longint start;
     longint clear_cycles;
     u_mod.halt();
-    reg_write(REG_CONFIG, config_word(pretrig, trigger_enable, post_blocks, trigger_fall));
+    reg_write(REG_CONFIG, config_word(pretrig, trigger_enable, post_blocks, trigger_fall, trigger_both));
     reg_write(REG_CTRL, CTRL_START);
     start = cycle;
     read_status(status);
@@ -1345,10 +1350,17 @@
   endtask
 
   task automatic test_edges();
-    watchdog_cycles = 60_000;
+    watchdog_cycles = HAS_TRIG_BOTH ? 120_000 : 60_000;
     edge_capture("falling");
     edge_capture("rising");
     note("edges checked: a capture triggered by a falling edge of trig_in with TRIG_FALL 1 and one by a rising edge with TRIG_FALL 0, each against the model beat for beat, with the edge of the other direction ignored, TRIG_FALL flipped and restored while trig_in is held high and held low without a trigger, and CONFIG read back after each write");
+    if (HAS_TRIG_BOTH) begin
+      trial_capture("both_rising0");
+      trial_capture("both_falling0");
+      trial_capture("both_rising1");
+      trial_capture("both_falling1");
+      note("edges checked with TRIG_BOTH: a rising and a falling edge each triggering with TRIG_BOTH 1 under TRIG_FALL 0 and 1, four captures against the model beat for beat, TRIG_BOTH changed both ways while trig_in is held high and held low without a trigger, the edge that TRIG_FALL does not select ignored with TRIG_BOTH 0, and CONFIG read back after each write");
+    end
   endtask
 
   // TRIG_FALL written in the clk cycle in which trig_in changes. A CONFIG write is carried out in the
@@ -1441,18 +1453,131 @@
     begin_edgewrite(1'b1, 1'b1);
     trigger_edgewrite(1'b0, -1);
     note("edgewrite checked: TRIG_FALL written in the clk cycle of a trig_in edge and one cycle after it, for both directions of each, four without a trigger and four captures triggered at the case's set and compared with the model");
+
+    if (HAS_TRIG_BOTH) begin
+      watchdog_cycles = 120_000;
+      trial_capture("write_before_rising");
+      trial_capture("write_before_falling");
+      trial_capture("write_same_falling");
+      trial_capture("write_same_rising");
+      note("edgewrite checked with TRIG_BOTH: TRIG_BOTH written 0 to 1 and 1 to 0 in the clk cycle of a rising and of a falling trig_in edge and one cycle after it, each of the eight once, four without a trigger and four captures triggered at the case's set and compared with the model, TRIG_FALL written between them with trig_in held");
+    end
+  endtask
+
+  // Trials of the both-edge trigger (CONFIG.TRIG_BOTH), judged by the model. A case lists them in order:
+  // a CONFIG write with trig_in held, a write that meets a trig_in change sampled at W (same) or at W - 1
+  // (before), as select_write places them, or a change of trig_in alone. Every trial but the last runs at
+  // set 1, and the last one, the only one that triggers, at the trigger set.
+  localparam int TRIAL_HELD = 0;
+  localparam int TRIAL_SAME = 1;
+  localparam int TRIAL_BEFORE = 2;
+  localparam int TRIAL_EDGE = 3;
+
+  bit trig_both_now = 1'b0;
+  string trial_kinds [4] = '{"held", "same", "before", "edge"};
+
+  task automatic edge_trial(int number);
+    logic [31:0] trial;
+    logic [31:0] setting;
+    logic [31:0] data;
+    logic [31:0] status;
+    int kind;
+    bit level;
+    bit expected;
+    string label;
+
+    trial = case_cfg[CFG_TRIAL_LIST + number];
+    kind = int'(trial[5:4]);
+    level = trial[2];
+    expected = trial[8];
+    setting = config_word(cfg_value(CFG_PRETRIG, 0), 1'b1, cfg_value(CFG_POST_BLOCKS, 0), trial[0], trial[1]);
+    label = $sformatf("%s trial %0d (%s): TRIG_FALL %0d to %0d, TRIG_BOTH %0d to %0d, trig_in %0d to %0d", case_name,
+                      number, trial_kinds[kind], trig_fall_now, trial[0], trig_both_now, trial[1], trig_in, level);
+    if (kind == TRIAL_EDGE) begin
+      drive_trig_in(level);
+    end else begin
+      repeat (8) @(posedge pclk);
+      fork
+        reg_write(REG_CONFIG, setting);
+        begin
+          if (kind != TRIAL_HELD) begin
+            do begin
+              @(posedge pclk);
+            end while (!(apb_psel === 1'b1 && apb_penable === 1'b0));
+            repeat (kind == TRIAL_SAME ? 3 : 2) @(posedge clk);
+            #(DRIVE_DELAY);
+            trig_in = level;
+          end
+        end
+      join
+      reg_read(REG_CONFIG, data);
+      check(data == setting, $sformatf("%s: CONFIG reads 0x%08h, written 0x%08h", label, data, setting));
+    end
+    trig_fall_now = trial[0];
+    trig_both_now = trial[1];
+
+    read_status(status);
+    check(int'(status[1:0]) == STATE_RUNNING && status[STATUS_TRIGGERED] == expected &&
+          status[STATUS_ARMED] == !expected,
+          $sformatf("%s: STATUS 0x%08h, the model expects TRIGGERED %0d", label, status, expected));
+    note($sformatf("%s: TRIGGERED %0d as the model expects", label, expected));
+  endtask
+
+  // One capture of a trial case. trig_in takes its start level while idle, where edges are dropped, and
+  // two sets after the trigger both of its edges must be ignored.
+  task automatic trial_capture(string name);
+    int first_beat;
+    int trials;
+    bit level;
+
+    load_case(name, ECO_FOLDER);
+    trials = cfg_value(CFG_TRIALS, 0);
+    check(trials > 0 && int'(case_cfg[CFG_TRIAL_LIST + trials - 1][8]) == 1,
+          $sformatf("%s: no trial that triggers", name));
+    set_count_seen = 0;
+    first_beat = u_sink.beat_data.size();
+    u_sink.random_percent = cfg_value(CFG_READY_PERCENT, 100);
+    drive_trig_in(cfg_value(CFG_TRIG_LEVEL, 0) != 0);
+    trig_fall_now = cfg_value(CFG_TRIG_FALL, 0) != 0;
+    trig_both_now = cfg_value(CFG_TRIG_BOTH, 0) != 0;
+    begin_capture(cfg_value(CFG_PRETRIG, 0), cfg_value(CFG_POST_BLOCKS, 0), 1'b1, trig_fall_now, trig_both_now);
+    check_armed($sformatf("%s: start with TRIG_FALL %0d, TRIG_BOTH %0d and trig_in %0d", name, trig_fall_now,
+                          trig_both_now, trig_in));
+
+    wait_set_count(1);
+    for (int number = 0; number < trials - 1; number++) begin
+      edge_trial(number);
+    end
+    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]));
+    repeat (cfg_value(CFG_TRIGGER_DELAY, 0)) @(posedge clk);
+    edge_trial(trials - 1);
+
+    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]) + 2);
+    level = trig_in;
+    drive_trig_in(!level);
+    repeat (3) @(posedge clk);
+    drive_trig_in(level);
+    end_edge_capture(first_beat);
+    drive_trig_in(1'b0);
   endtask
 
   // Register file rules: reset values, refused accesses, read-back. CONFIG bit 4 is PRETRIG_HIGH in
-  // the deep core and reserved in the standard one.
-  localparam int CONFIG_RESERVED_LOW = RING_DEPTH == 512 ? 5 : 4;
-  localparam logic [31:0] CONFIG_FULL = RING_DEPTH == 512 ? 32'h5432_0019 : 32'h5432_0009;
+  // the deep core and reserved in the standard one, and bit 5 TRIG_BOTH in the standard core and
+  // reserved in the deep one. The standard core's register view is checked against the model's.
+  localparam logic [15:0] CONFIG_RESERVED = RING_DEPTH == 512 ? 16'hFFE0 : 16'hFFD0;
+  localparam logic [31:0] CONFIG_FULL = RING_DEPTH == 512 ? 32'h5432_0019 : 32'h5432_0029;
 
   task automatic check_registers();
     logic [31:0] data;
     bit error;
     bit done;
 
+    if (HAS_TRIG_BOTH) begin
+      load_case("registers", ECO_FOLDER);
+      check(case_cfg[CFG_ID] == ID_VALUE && case_cfg[CFG_CONFIG_RESERVED] == 32'(CONFIG_RESERVED),
+            $sformatf("the model gives ID 0x%08h and reserved CONFIG bits 0x%04h, the bench 0x%08h and 0x%04h",
+                      case_cfg[CFG_ID], case_cfg[CFG_CONFIG_RESERVED], ID_VALUE, CONFIG_RESERVED));
+    end
     reg_read(REG_ID, data);
     check(data == ID_VALUE, $sformatf("ID reads 0x%08h", data));
     u_apb.access(1'b0, 12'h038, 32'h0, 1'b0, data, error, done);
@@ -1463,16 +1588,18 @@
     check(done && error, "a write to ID is not refused");
     u_apb.access(1'b1, REG_SET_COUNT, 32'h1, 1'b0, data, error, done);
     check(done && error, "a write to SET_COUNT is not refused");
-    for (int bit_index = CONFIG_RESERVED_LOW; bit_index < 16; bit_index++) begin
-      u_apb.access(1'b1, REG_CONFIG, (CONFIG_FULL & 32'h0000_FFFF) | (32'h1 << bit_index), 1'b0, data, error, done);
-      check(done && error, $sformatf("a write to reserved CONFIG bit %0d is not refused", bit_index));
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      if (CONFIG_RESERVED[bit_index]) begin
+        u_apb.access(1'b1, REG_CONFIG, (CONFIG_FULL & 32'h0000_FFFF) | (32'h1 << bit_index), 1'b0, data, error, done);
+        check(done && error, $sformatf("a write to reserved CONFIG bit %0d is not refused", bit_index));
+      end
     end
     u_apb.access(1'b1, REG_CTRL, 32'h0000_0008, 1'b0, data, error, done);
     check(done && error, "a write to a reserved CTRL bit is not refused");
     reg_read(REG_CONFIG, data);
     check(data == 32'h0, $sformatf("CONFIG reads 0x%08h after refused writes", data));
     u_apb.access(1'b1, REG_CONFIG, CONFIG_FULL, 1'b0, data, error, done);
-    check(done && !error && data == 32'h0, "a CONFIG write with TRIG_FALL is refused or answers with data");
+    check(done && !error && data == 32'h0, "a CONFIG write of every defined bit is refused or answers with data");
     reg_read(REG_CONFIG, data);
     check(data == CONFIG_FULL, $sformatf("CONFIG reads 0x%08h, written 0x%08h", data, CONFIG_FULL));
     u_apb.access(1'b1, REG_CONFIG, 32'hABCD_0006, 1'b0, data, error, done);
@@ -1482,6 +1609,9 @@
     u_apb.access(1'b0, REG_CTRL, 32'h0, 1'b0, data, error, done);
     check(done && !error && data == 32'h0, "a CTRL read is refused or not 0");
     reg_write(REG_CONFIG, 32'h0);
+    if (HAS_TRIG_BOTH) begin
+      load_case("resets");
+    end
   endtask
 
   // An access that starts in the first cycle after a reset ends. It must wait for the side that
@@ -1575,7 +1705,7 @@
     longint limit;
 
     load_case("resets");
-    begin_capture(1, 0, 1'b1);
+    begin_capture(1, 0, 1'b1, 1'b0, HAS_TRIG_BOTH);
     u_sink.random_percent = 30;
     reg_write(REG_CTRL, CTRL_TRIGGER);
     limit = cycle + 20_000;
@@ -1630,7 +1760,7 @@
       target = 32'h0;
     end else if (offset % 4 == 0) begin
       address = REG_CONFIG;
-      target = config_word(offset % 4, 1'b1, 100 + offset);
+      target = config_word(offset % 4, 1'b1, 100 + offset, 1'b0, HAS_TRIG_BOTH);
     end else begin
       address = REG_CTRL;
       target = CTRL_START;
@@ -1683,7 +1813,7 @@
     end
 
     // A reset on an idle bus, and an access in its first cycle after
-    reg_write(REG_CONFIG, config_word(offset % 4, 1'b0, 100 + offset, 1'b1));
+    reg_write(REG_CONFIG, config_word(offset % 4, 1'b0, 100 + offset, 1'b1, HAS_TRIG_BOTH));
     #(3.3 + 0.7 * (offset % 5));
     rst_n = 1'b0;
     #(CORE_RESET_NS);
@@ -1701,7 +1831,7 @@
     bit error;
     bit done;
 
-    target = config_word(offset % 4, 1'b0, 200 + offset);
+    target = config_word(offset % 4, 1'b0, 200 + offset, 1'b0, HAS_TRIG_BOTH);
     fork
       begin
         u_apb.access(1'b1, REG_CONFIG, target, 1'b0, data, error, done);
@@ -1739,7 +1869,7 @@
 
     begin_capture(0, 0, 1'b0);
     repeat (10 + (offset * 5) % 11) @(posedge clk);
-    target = config_word(offset % 4, 1'b0, 300 + offset);
+    target = config_word(offset % 4, 1'b0, 300 + offset, 1'b0, HAS_TRIG_BOTH);
     fork
       begin
         u_apb.access(1'b1, REG_CONFIG, target, 1'b0, data, error, done);
--- a/tb/acq_tb_stream_pkg.sv
+++ b/tb/acq_tb_stream_pkg.sv
@@ -30,9 +30,15 @@
   localparam int CFG_GAP_SUM = 'h18;
   localparam int CFG_TRIG_FALL = 'h19;
   localparam int CFG_RING_DEPTH = 'h1A;
+  localparam int CFG_TRIG_BOTH = 'h1B;
+  localparam int CFG_TRIG_LEVEL = 'h1C;
+  localparam int CFG_ID = 'h1D;
+  localparam int CFG_CONFIG_RESERVED = 'h1E;
+  localparam int CFG_TRIALS = 'h1F;
   localparam int CFG_TRIGGER_DELAY = 'h20;
   localparam int CFG_READY_PERCENT = 'h21;
   localparam int CFG_SOFTWARE_TRIGGER = 'h22;
+  localparam int CFG_TRIAL_LIST = 'h30;
   localparam logic [31:0] NONE = 32'hFFFF_FFFF;
 
   typedef struct {
--- a/tb/acq_xcheck_tb.sv
+++ b/tb/acq_xcheck_tb.sv
@@ -193,7 +193,7 @@
     pclk_checking = 1'b1;
 
     apb_access(1'b0, 12'h000, 32'd0, value);
-    if (value !== 32'h4B46_0102) begin
+    if (value !== 32'h4B46_0103) begin
       $error("ID reads 0x%08h", value);
     end
 
