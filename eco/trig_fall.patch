diff --git a/design.json b/design.json
index 8e8ca1f..fe0f6c9 100644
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
@@ -72,7 +73,9 @@
       "+test=stop",
       "+test=midset",
       "+test=resets",
-      "+test=resets +sweep_step=3 +verilator+rand+reset+2 +verilator+seed+7"
+      "+test=resets +sweep_step=3 +verilator+rand+reset+2 +verilator+seed+7",
+      "+test=edges",
+      "+test=edgewrite"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/acq_model.py b/model/acq_model.py
index 4ddec70..001a21f 100644
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -28,6 +28,9 @@ key                  meaning
 ``trigger_set``      the trigger set, or null (default) for a run without a trigger
 ``cfg_pretrig``      pre-trigger blocks, 0 to 3 (default 0)
 ``cfg_post_blocks``  post-trigger blocks, 0 for a capture that runs until the stop (default 0)
+``cfg_trig_fall``    1 when a falling edge of ``trig_in`` triggers (release 1.2), 0 for a rising
+                     edge. The stream does not depend on it. A case without it triggers on the
+                     rising edge, and its settings file has no line for it.
 ``stop_set``         completed sets at the stop, or null (default) to stop after the capture has
                      ended by its block count
 ``tready_holds``     list of ``[a, b]``: ``m_axis_tready`` is low while ``a <= SET_COUNT < b``
@@ -105,6 +108,7 @@ address  content of ``NAME.cfg.hex``
 0x17     cycles from the first strobe by which the last beat should be out, an estimate from the
          slow timing bracket, 0 without a capture
 0x18     sum of the strobe gaps, in cycles
+0x19     ``cfg_trig_fall``, only in a case that gives it
 =======  =====================================================================================
 """
 
@@ -199,7 +203,8 @@ def strobe_gaps(gap, count, seed):
 def run_case(case):
     """Lines of every vector file of one case, without their first line, and a one-line summary."""
     unknown = set(case) - {"description", "seed", "strobes", "gap", "channels", "trigger_set", "cfg_pretrig",
-                           "cfg_post_blocks", "stop_set", "tready_holds", "dropped_blocks", "bench"}
+                           "cfg_post_blocks", "cfg_trig_fall", "stop_set", "tready_holds", "dropped_blocks",
+                           "bench"}
     if unknown:
         raise CaseFormatError(f"unknown keys {sorted(unknown)}")
     seed = int(case.get("seed", 1))
@@ -234,6 +239,9 @@ def run_case(case):
         dropped=case.get("dropped_blocks"))
     if not 0 <= settings.post_blocks <= 0xFFFF:
         raise CaseFormatError("cfg_post_blocks is a 16-bit number")
+    trig_fall = case.get("cfg_trig_fall")
+    if trig_fall is not None and trig_fall not in (0, 1):
+        raise CaseFormatError("cfg_trig_fall is 0 or 1")
     result = capture.capture(outputs, settings, margin=LATENCY_SETS)
 
     # The stream must decode to the blocks that were coded
@@ -274,6 +282,8 @@ def run_case(case):
     done = (result.done_time + LATENCY_SETS) * capture.CYCLES_PER_SET + capture.BURST_BEATS if result.blocks else 0
     cfg.append((int(done), "cycles from the first strobe to the last beat, an estimate"))
     cfg.append((sum(gaps), "strobe gap cycles"))
+    if trig_fall is not None:
+        cfg.append((trig_fall, "cfg_trig_fall"))
 
     lines = {
         "strobes": [f"{(gap << 16) | word:08x}" for gap, word in zip(gaps, words)],
diff --git a/rtl/acq_ctrl.sv b/rtl/acq_ctrl.sv
index 129839b..a3951bf 100644
--- a/rtl/acq_ctrl.sv
+++ b/rtl/acq_ctrl.sv
@@ -60,7 +60,7 @@ module acq_ctrl (
   localparam logic [9:0] ADDR_LOST_CIC      = 10'd12;
   localparam logic [9:0] ADDR_LOST_RING     = 10'd13;
 
-  localparam logic [31:0] IDENTITY = 32'h4B46_0100;
+  localparam logic [31:0] IDENTITY = 32'h4B46_0102;
 
   // Gray order, so that clear or run is state[0] alone
   localparam logic [1:0] STATE_IDLE     = 2'b00;
@@ -140,7 +140,7 @@ module acq_ctrl (
     if (word == ADDR_CTRL) begin
       reserved_set = |host_wdata[31:3];
     end else if (word == ADDR_CONFIG) begin
-      reserved_set = |host_wdata[15:3];
+      reserved_set = |host_wdata[15:4];
     end
   end
 
@@ -161,6 +161,7 @@ module acq_ctrl (
   // Configuration
   logic [1:0]  config_pretrig;
   logic        config_trig_enable;
+  logic        config_trig_fall;
   logic [15:0] config_post_blocks;
   logic        config_load;
   logic        config_clk;
@@ -178,16 +179,19 @@ module acq_ctrl (
     if (!rst_n) begin
       config_pretrig     <= 2'd0;
       config_trig_enable <= 1'b0;
+      config_trig_fall   <= 1'b0;
       config_post_blocks <= 16'd0;
     end else begin
       config_pretrig     <= host_wdata[1:0];
       config_trig_enable <= host_wdata[2];
+      config_trig_fall   <= host_wdata[3];
       config_post_blocks <= host_wdata[31:16];
     end
   end
 
   assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_pretrig));
   assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_trig_enable));
+  assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_trig_fall));
   assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_post_blocks));
 
   // Control state
@@ -294,7 +298,7 @@ module acq_ctrl (
   // Trigger
   logic trig_sample;
   logic trig_previous;
-  logic trig_rise;
+  logic trig_edge;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -306,8 +310,9 @@ module acq_ctrl (
     end
   end
 
-  assign trig_rise = trig_sample & ~trig_previous;
-  assign take_trigger = running & armed & ~stopping & (trigger_command | (trig_rise & config_trig_enable));
+  // Both samples see the same select, so a change of TRIG_FALL alone never makes an edge.
+  assign trig_edge = (trig_sample ^ config_trig_fall) & ~(trig_previous ^ config_trig_fall);
+  assign take_trigger = running & armed & ~stopping & (trigger_command | (trig_edge & config_trig_enable));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -688,7 +693,7 @@ module acq_ctrl (
   always_comb begin
     case (word)
       ADDR_ID:            read_value = IDENTITY;
-      ADDR_CONFIG:        read_value = {config_post_blocks, 13'd0, config_trig_enable, config_pretrig};
+      ADDR_CONFIG:        read_value = {config_post_blocks, 12'd0, config_trig_fall, config_trig_enable, config_pretrig};
       ADDR_STATUS:        read_value = status;
       ADDR_SET_COUNT:     read_value = set_count;
       ADDR_SET_FIRST:     read_value = set_first;
diff --git a/scripts/gen_cases.py b/scripts/gen_cases.py
index 1ec8671..f78cd02 100755
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Write the testbench vectors of every case description in tests/cases, or check them with --check."""
+"""Write the testbench vectors of every case description in tests/cases and eco/cases, or check them with --check."""
 
 import argparse
 import sys
@@ -26,56 +26,63 @@ def generated_files(folder):
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of the case descriptions")
+    parser.add_argument("--cases", action="append",
+                        help="folder of the case descriptions, may be repeated (default: tests/cases and eco/cases)")
     parser.add_argument("--check", action="store_true",
                         help="fail when a vector file differs from a fresh one, is missing or has no case")
     args = parser.parse_args()
 
-    folder = Path(args.cases)
-    descriptions = sorted(folder.glob("*.json"))
-    if not descriptions:
-        print(f"no case descriptions in {folder}", file=sys.stderr)
-        return 1
+    folders = [Path(folder) for folder in args.cases or [ROOT / "tests" / "cases", ROOT / "eco" / "cases"]]
+    descriptions = {folder: sorted(folder.glob("*.json")) for folder in folders}
+    for folder, found in descriptions.items():
+        if not found:
+            print(f"no case descriptions in {folder}", file=sys.stderr)
+            return 1
+    case_count = sum(len(found) for found in descriptions.values())
 
     began = time.monotonic()
-    fresh = {}
+    fresh = {folder: {} for folder in folders}
     failed = False
-    for description in descriptions:
-        try:
-            texts, summary = acq_model.generate(description, GENERATOR)
-        except (capture.CaseError, acq_model.CaseFormatError, KeyError, ValueError) as error:
-            print(f"{description.name}: {error}", file=sys.stderr)
-            failed = True
-            continue
-        fresh.update(texts)
-        print(f"{description.stem}: {summary}")
+    for folder in folders:
+        for description in descriptions[folder]:
+            try:
+                texts, summary = acq_model.generate(description, GENERATOR)
+            except (capture.CaseError, acq_model.CaseFormatError, KeyError, ValueError) as error:
+                print(f"{description.name}: {error}", file=sys.stderr)
+                failed = True
+                continue
+            fresh[folder].update(texts)
+            print(f"{description.stem}: {summary}")
     if failed:
         return 1
+    file_count = sum(len(texts) for texts in fresh.values())
 
     # Vector files
-    stale = [path for path in generated_files(folder) if path.name not in fresh]
+    stale = [path for folder in folders for path in generated_files(folder) if path.name not in fresh[folder]]
     if args.check:
         differing = []
-        for name, text in fresh.items():
-            path = folder / name
-            if not path.exists() or path.read_text() != text:
-                differing.append(name)
-        for name in differing:
-            print(f"{name}: differs from a fresh run or is missing", file=sys.stderr)
+        for folder in folders:
+            for name, text in fresh[folder].items():
+                path = folder / name
+                if not path.exists() or path.read_text() != text:
+                    differing.append(path)
+        for path in differing:
+            print(f"{path}: differs from a fresh run or is missing", file=sys.stderr)
         for path in stale:
-            print(f"{path.name}: no case description generates it", file=sys.stderr)
+            print(f"{path}: no case description generates it", file=sys.stderr)
         if differing or stale:
             print(f"gen_cases check FAILED: {len(differing)} differing, {len(stale)} stale", file=sys.stderr)
             return 1
-        print(f"gen_cases check passed: {len(fresh)} files of {len(descriptions)} cases in "
+        print(f"gen_cases check passed: {file_count} files of {case_count} cases in "
               f"{time.monotonic() - began:.1f} s")
         return 0
 
-    for name, text in fresh.items():
-        (folder / name).write_text(text)
+    for folder in folders:
+        for name, text in fresh[folder].items():
+            (folder / name).write_text(text)
     for path in stale:
         path.unlink()
-    print(f"wrote {len(fresh)} files of {len(descriptions)} cases, removed {len(stale)} stale, in "
+    print(f"wrote {file_count} files of {case_count} cases, removed {len(stale)} stale, in "
           f"{time.monotonic() - began:.1f} s")
     return 0
 
diff --git a/tb/acq_core_tb.sv b/tb/acq_core_tb.sv
index 30da24d..45823c6 100644
--- a/tb/acq_core_tb.sv
+++ b/tb/acq_core_tb.sv
@@ -21,7 +21,7 @@ module acq_core_tb;
   localparam logic [11:0] REG_LOST_CIC = 12'h030;
   localparam logic [11:0] REG_LOST_RING = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B46_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B46_0102;
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_STOP = 32'h2;
   localparam logic [31:0] CTRL_TRIGGER = 32'h4;
@@ -239,8 +239,9 @@ module acq_core_tb;
     u_apb.read(address, data);
   endtask
 
-  function automatic logic [31:0] config_word(int pretrig, bit trigger_enable, int post_blocks);
-    return {16'(post_blocks), 13'h0, trigger_enable, 2'(pretrig)};
+  function automatic logic [31:0] config_word(int pretrig, bit trigger_enable, int post_blocks,
+                                              bit trigger_fall = 1'b0);
+    return {16'(post_blocks), 12'h0, trigger_fall, trigger_enable, 2'(pretrig)};
   endfunction
 
   task automatic read_status(output logic [31:0] status);
@@ -300,7 +301,8 @@ module acq_core_tb;
   endtask
 
   // Case data, written from the case descriptions by the model: strobes for the modulator, the
-  // model's output sets, the expected stream and the case settings.
+  // model's output sets, the expected stream and the case settings. The cases of release 1.1 are in
+  // tests/cases, those of the edge select in eco/cases.
   localparam int MAX_BEATS = 4096;
 
   string case_name = "";
@@ -310,7 +312,7 @@ module acq_core_tb;
   int expected_sets = 0;
   real strobe_gap_mean = 0.0;
 
-  task automatic load_case(string name);
+  task automatic load_case(string name, string folder = "tests/cases/");
     case_name = name;
     for (int i = 0; i < 64; i++) begin
       case_cfg[i] = NONE;
@@ -321,10 +323,10 @@ module acq_core_tb;
     for (int i = 0; i < MAX_BEATS; i++) begin
       expected_beats[i] = '0;
     end
-    u_mod.load({"tests/cases/", name, ".strobes.hex"});
-    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_cfg);
-    $readmemh({"tests/cases/", name, ".samples.hex"}, expected_words);
-    $readmemh({"tests/cases/", name, ".stream.hex"}, expected_beats);
+    u_mod.load({folder, name, ".strobes.hex"});
+    $readmemh({folder, name, ".cfg.hex"}, case_cfg);
+    $readmemh({folder, name, ".samples.hex"}, expected_words);
+    $readmemh({folder, name, ".stream.hex"}, expected_beats);
     expected_sets = int'(case_cfg[CFG_SETS]);
     check(case_cfg[CFG_STROBES] == u_mod.strobe_total && expected_sets > 0 && expected_sets <= MAX_SETS &&
           case_cfg[CFG_BEATS] <= MAX_BEATS && expected_words[expected_sets * CHANNELS - 1][31] == 1'b0,
@@ -383,12 +385,12 @@ module acq_core_tb;
   // read of about 30 cycles.
   localparam int CLEAR_CYCLES_MAX = 1070;
 
-  task automatic begin_capture(int pretrig, int post_blocks, bit trigger_enable);
+  task automatic begin_capture(int pretrig, int post_blocks, bit trigger_enable, bit trigger_fall = 1'b0);
     logic [31:0] status;
     longint start;
     longint clear_cycles;
     u_mod.halt();
-    reg_write(REG_CONFIG, config_word(pretrig, trigger_enable, post_blocks));
+    reg_write(REG_CONFIG, config_word(pretrig, trigger_enable, post_blocks, trigger_fall));
     reg_write(REG_CTRL, CTRL_START);
     start = cycle;
     read_status(status);
@@ -1130,6 +1132,191 @@ module acq_core_tb;
                    counters.stall_cycles, counters.stall_peak, counters.stall_longest));
   endtask
 
+  // Edge select (CONFIG.TRIG_FALL)
+  bit trig_fall_now = 1'b0;
+
+  task automatic drive_trig_in(bit level);
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    trig_in = level;
+  endtask
+
+  task automatic check_armed(string label);
+    logic [31:0] status;
+    read_status(status);
+    check(int'(status[1:0]) == STATE_RUNNING && status[STATUS_ARMED] == 1'b1 && status[STATUS_TRIGGERED] == 1'b0,
+          $sformatf("%s: STATUS 0x%08h, expected running, armed and not triggered", label, status));
+  endtask
+
+  task automatic check_triggered(string label);
+    logic [31:0] status;
+    read_status(status);
+    check(int'(status[1:0]) == STATE_RUNNING && status[STATUS_ARMED] == 1'b0 && status[STATUS_TRIGGERED] == 1'b1,
+          $sformatf("%s: STATUS 0x%08h, expected running and triggered", label, status));
+  endtask
+
+  task automatic write_trig_fall(bit trigger_fall);
+    logic [31:0] data;
+    reg_write(REG_CONFIG, config_word(cfg_value(CFG_PRETRIG, 0), 1'b1, cfg_value(CFG_POST_BLOCKS, 0), trigger_fall));
+    reg_read(REG_CONFIG, data);
+    check(data == config_word(cfg_value(CFG_PRETRIG, 0), 1'b1, cfg_value(CFG_POST_BLOCKS, 0), trigger_fall),
+          $sformatf("%s: CONFIG reads 0x%08h after TRIG_FALL %0d was written", case_name, data, trigger_fall));
+    trig_fall_now = trigger_fall;
+  endtask
+
+  // Stop at the case's stop set, then the counters and the stream against the model
+  task automatic end_edge_capture(int first_beat);
+    counters_t counters;
+    wait_set_count(int'(case_cfg[CFG_STOP_SET]));
+    stop_capture(20_000);
+    read_counters(counters);
+    check_counters(counters, case_name);
+    check_capture(case_name, first_beat, u_sink.beat_data.size(), counters);
+  endtask
+
+  // One capture of an eco case with TRIG_EN set and TRIG_FALL from the case. trig_in starts at the level
+  // that the trigger edge leaves, set while idle where edges are dropped. At set 1 it takes the other
+  // level, an edge of the wrong direction, and TRIG_FALL is flipped and restored while it holds. The
+  // trigger edge comes at the trigger set, and the wrong edge and the trigger edge again two sets later.
+  task automatic edge_capture(string name);
+    int first_beat;
+    bit fall;
+    string edge_name;
+
+    load_case(name, "eco/cases/");
+    fall = cfg_value(CFG_TRIG_FALL, 0) != 0;
+    edge_name = "falling";
+    if (fall) begin
+      edge_name = "rising";
+    end
+    set_count_seen = 0;
+    first_beat = u_sink.beat_data.size();
+    u_sink.random_percent = cfg_value(CFG_READY_PERCENT, 100);
+    drive_trig_in(!fall);
+    begin_capture(cfg_value(CFG_PRETRIG, 0), cfg_value(CFG_POST_BLOCKS, 0), 1'b1, fall);
+    trig_fall_now = fall;
+    check_armed($sformatf("%s: start with trig_in %0d", name, !fall));
+
+    wait_set_count(1);
+    drive_trig_in(fall);
+    check_armed($sformatf("%s: %s edge with TRIG_FALL %0d", name, edge_name, fall));
+    write_trig_fall(!fall);
+    check_armed($sformatf("%s: TRIG_FALL %0d written with trig_in held at %0d", name, !fall, fall));
+    write_trig_fall(fall);
+    check_armed($sformatf("%s: TRIG_FALL %0d written with trig_in held at %0d", name, fall, fall));
+
+    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]));
+    repeat (cfg_value(CFG_TRIGGER_DELAY, 0)) @(posedge clk);
+    drive_trig_in(!fall);
+    check_triggered($sformatf("%s: trigger edge with TRIG_FALL %0d", name, fall));
+
+    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]) + 2);
+    drive_trig_in(fall);
+    repeat (3) @(posedge clk);
+    drive_trig_in(!fall);
+    end_edge_capture(first_beat);
+    drive_trig_in(1'b0);
+  endtask
+
+  task automatic test_edges();
+    watchdog_cycles = 60_000;
+    edge_capture("falling");
+    edge_capture("rising");
+    note("edges checked: a capture triggered by a falling edge of trig_in with TRIG_FALL 1 and one by a rising edge with TRIG_FALL 0, each against the model beat for beat, with the edge of the other direction ignored, TRIG_FALL flipped and restored while trig_in is held high and held low without a trigger, and CONFIG read back after each write");
+  endtask
+
+  // TRIG_FALL written in the clk cycle in which trig_in changes. A CONFIG write is carried out in the
+  // cycle that begins at the third clk edge after the pclk edge that ends its setup phase (two stages of
+  // acq_sync, then the copy of the request), so TRIG_FALL takes its new value at the fourth edge, W.
+  // An event needs the two trig_in samples to differ, which they do only in the cycle after the edge that
+  // samples the change. A change sampled at W is therefore judged by the new TRIG_FALL, and one sampled
+  // at W - 1 by the old one. The expected outcome follows from the event formula with that select:
+  // TRIG_FALL 0 to 1 with a rising edge gives nothing at W and a trigger at W - 1, and with a falling
+  // edge the reverse. Every trial writes the other TRIG_FALL, and the one that triggers comes at the
+  // case's trigger set, so that the capture can be compared with the model.
+  task automatic select_write(bit level, int sample_edge);
+    logic [31:0] status;
+    bit old_level;
+    bit select;
+    bit expected;
+    string sampled;
+    string label;
+
+    old_level = trig_in;
+    select = sample_edge == 0 ? !trig_fall_now : trig_fall_now;
+    expected = (level ^ select) & ~(old_level ^ select);
+    sampled = "W";
+    if (sample_edge != 0) begin
+      sampled = "W - 1";
+    end
+    label = $sformatf("%s: TRIG_FALL %0d to %0d with trig_in %0d to %0d sampled at %s", case_name, trig_fall_now,
+                      !trig_fall_now, old_level, level, sampled);
+    check(old_level != level, $sformatf("%s: no edge", label));
+
+    // The previous acknowledge must be seen low, or the request waits for it and W moves
+    repeat (8) @(posedge pclk);
+    fork
+      reg_write(REG_CONFIG, config_word(cfg_value(CFG_PRETRIG, 0), 1'b1, 0, !trig_fall_now));
+      begin
+        do begin
+          @(posedge pclk);
+        end while (!(apb_psel === 1'b1 && apb_penable === 1'b0));
+        repeat (3 + sample_edge) @(posedge clk);
+        #(DRIVE_DELAY);
+        trig_in = level;
+      end
+    join
+    trig_fall_now = !trig_fall_now;
+
+    read_status(status);
+    check(int'(status[1:0]) == STATE_RUNNING && status[STATUS_TRIGGERED] == expected &&
+          status[STATUS_ARMED] == !expected,
+          $sformatf("%s: STATUS 0x%08h, expected TRIGGERED %0d", label, status, expected));
+    note($sformatf("%s: TRIGGERED %0d as expected", label, expected));
+  endtask
+
+  // One capture of the edgewrite case from a TRIG_FALL and a trig_in level set while idle
+  int edgewrite_first_beat = 0;
+
+  task automatic begin_edgewrite(bit trigger_fall, bit level);
+    load_case("edgewrite", "eco/cases/");
+    set_count_seen = 0;
+    edgewrite_first_beat = u_sink.beat_data.size();
+    u_sink.random_percent = cfg_value(CFG_READY_PERCENT, 100);
+    drive_trig_in(level);
+    begin_capture(cfg_value(CFG_PRETRIG, 0), 0, 1'b1, trigger_fall);
+    trig_fall_now = trigger_fall;
+    wait_set_count(1);
+  endtask
+
+  task automatic trigger_edgewrite(bit level, int sample_edge);
+    wait_set_count(int'(case_cfg[CFG_TRIGGER_SET]));
+    select_write(level, sample_edge);
+    end_edge_capture(edgewrite_first_beat);
+    drive_trig_in(1'b0);
+  endtask
+
+  task automatic test_edgewrite();
+    watchdog_cycles = 60_000;
+
+    begin_edgewrite(1'b0, 1'b0);
+    select_write(1'b1, 0);
+    select_write(1'b0, 0);
+    trigger_edgewrite(1'b1, -1);
+
+    begin_edgewrite(1'b0, 1'b1);
+    select_write(1'b0, -1);
+    select_write(1'b1, -1);
+    trigger_edgewrite(1'b0, 0);
+
+    begin_edgewrite(1'b1, 1'b0);
+    trigger_edgewrite(1'b1, 0);
+
+    begin_edgewrite(1'b1, 1'b1);
+    trigger_edgewrite(1'b0, -1);
+    note("edgewrite checked: TRIG_FALL written in the clk cycle of a trig_in edge and one cycle after it, for both directions of each, four without a trigger and four captures triggered at the case's set and compared with the model");
+  endtask
+
   // Register file rules: reset values, refused accesses, read-back
   task automatic check_registers();
     logic [31:0] data;
@@ -1146,12 +1333,18 @@ module acq_core_tb;
     check(done && error, "a write to ID is not refused");
     u_apb.access(1'b1, REG_SET_COUNT, 32'h1, 1'b0, data, error, done);
     check(done && error, "a write to SET_COUNT is not refused");
-    u_apb.access(1'b1, REG_CONFIG, 32'h0005_0009, 1'b0, data, error, done);
-    check(done && error, "a write to a reserved CONFIG bit is not refused");
+    for (int bit_index = 4; bit_index < 16; bit_index++) begin
+      u_apb.access(1'b1, REG_CONFIG, 32'h0005_0009 | (32'h1 << bit_index), 1'b0, data, error, done);
+      check(done && error, $sformatf("a write to reserved CONFIG bit %0d is not refused", bit_index));
+    end
     u_apb.access(1'b1, REG_CTRL, 32'h0000_0008, 1'b0, data, error, done);
     check(done && error, "a write to a reserved CTRL bit is not refused");
     reg_read(REG_CONFIG, data);
     check(data == 32'h0, $sformatf("CONFIG reads 0x%08h after refused writes", data));
+    u_apb.access(1'b1, REG_CONFIG, 32'h5432_0009, 1'b0, data, error, done);
+    check(done && !error && data == 32'h0, "a CONFIG write with TRIG_FALL is refused or answers with data");
+    reg_read(REG_CONFIG, data);
+    check(data == 32'h5432_0009, $sformatf("CONFIG reads 0x%08h, written 0x54320009", data));
     u_apb.access(1'b1, REG_CONFIG, 32'hABCD_0006, 1'b0, data, error, done);
     check(done && !error && data == 32'h0, "a CONFIG write is refused or answers with data");
     reg_read(REG_CONFIG, data);
@@ -1359,7 +1552,7 @@ module acq_core_tb;
     end
 
     // A reset on an idle bus, and an access in its first cycle after
-    reg_write(REG_CONFIG, config_word(offset % 4, 1'b0, 100 + offset));
+    reg_write(REG_CONFIG, config_word(offset % 4, 1'b0, 100 + offset, 1'b1));
     #(3.3 + 0.7 * (offset % 5));
     rst_n = 1'b0;
     #(CORE_RESET_NS);
@@ -1554,6 +1747,8 @@ module acq_core_tb;
       "midset": test_midset();
       "resets": test_resets();
       "stall": test_stall();
+      "edges": test_edges();
+      "edgewrite": test_edgewrite();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff --git a/tb/acq_tb_stream_pkg.sv b/tb/acq_tb_stream_pkg.sv
index e742205..abe52b5 100644
--- a/tb/acq_tb_stream_pkg.sv
+++ b/tb/acq_tb_stream_pkg.sv
@@ -28,6 +28,7 @@ package acq_tb_stream_pkg;
   localparam int CFG_HOLD_LIST = 'h0F;
   localparam int CFG_DONE_CYCLES = 'h17;
   localparam int CFG_GAP_SUM = 'h18;
+  localparam int CFG_TRIG_FALL = 'h19;
   localparam int CFG_TRIGGER_DELAY = 'h20;
   localparam int CFG_READY_PERCENT = 'h21;
   localparam int CFG_SOFTWARE_TRIGGER = 'h22;
diff --git a/tb/acq_xcheck_tb.sv b/tb/acq_xcheck_tb.sv
index 64807ed..0c786a6 100644
--- a/tb/acq_xcheck_tb.sv
+++ b/tb/acq_xcheck_tb.sv
@@ -193,7 +193,7 @@ module acq_xcheck_tb;
     pclk_checking = 1'b1;
 
     apb_access(1'b0, 12'h000, 32'd0, value);
-    if (value !== 32'h4B46_0100) begin
+    if (value !== 32'h4B46_0102) begin
       $error("ID reads 0x%08h", value);
     end
 
