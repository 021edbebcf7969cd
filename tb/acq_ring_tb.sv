// acq_ring alone: write buffers, bank arbiter and the stall flag
`timescale 1ns/1ps

module acq_ring_tb;
  import acq_tb_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int CLEAR_WORDS = 1024;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        clear = 1'b0;
  logic        run = 1'b0;
  logic        lane_en;
  logic        trigger = 1'b0;
  logic        flush = 1'b0;
  logic        s3_valid = 1'b0;
  logic [1:0]  s3_slot = 2'd0;
  logic [95:0] s3_data = '0;
  logic        stall;
  logic [2:0]  ring_lost;
  logic        ring_clear_done;
  logic [23:0] first_set;
  logic        read_request = 1'b0;
  logic        read_bank = 1'b0;
  logic [9:0]  read_address = '0;
  logic        read_grant;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic        block_ready;
  logic [17:0] block_index;
  logic [6:0]  block_count;
  logic        block_loss;
  logic        capture_over;
  logic        flushing;
  logic        ring_busy;

  // The control drops lane_en while the flag is high
  assign lane_en = run & ~stall;

  acq_ring dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .clear           (clear),
    .run             (run),
    .lane_en         (lane_en),
    .trigger         (trigger),
    .flush           (flush),
    .cfg_pretrig     (2'd1),
    .cfg_post_blocks (16'd0),
    .s3_valid        (s3_valid),
    .s3_slot         (s3_slot),
    .s3_data         (s3_data),
    .stall           (stall),
    .ring_lost       (ring_lost),
    .ring_clear_done (ring_clear_done),
    .first_set       (first_set),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .bank0_data      (bank0_data),
    .bank1_data      (bank1_data),
    .block_ready     (block_ready),
    .block_index     (block_index),
    .block_count     (block_count),
    .block_loss      (block_loss),
    .block_done      (1'b0),
    .capture_over    (capture_over),
    .flushing        (flushing),
    .ring_busy       (ring_busy)
  );

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 200_000) begin
      fail("watchdog: ring bench still running after 200,000 cycles");
      report();
    end
  end

  // Bank port model, from the specification: read grants, the pairs in each write buffer and so the
  // stall flag, and what every word of the banks must hold
  bit draining = 1'b0;
  int pairs [2] = '{0, 0};
  int entries [2] = '{0, 0};
  bit stall_expected = 1'b0;
  int set_count = 0;
  logic [63:0] memory [2][CLEAR_WORDS];
  bit touched [2][CLEAR_WORDS];

  // What the run reached
  int takes = 0;
  int refused_offers = 0;
  int stall_cycles = 0;
  int stall_length = 0;
  int stall_longest = 0;
  int drain_rises = 0;
  int plain_rises = 0;
  int falls = 0;
  int read_grants = 0;
  int waiting_reads = 0;
  int most_pairs = 0;

  function automatic void write_entry(int bank, int lane, int slot, int position, logic [23:0] sample);
    int address;
    address = (lane << 9) | (slot << 7) | (position >> 1);
    if (position % 2 == 0) begin
      memory[bank][address][31:0] = {8'h01, sample};
    end else begin
      memory[bank][address][63:32] = {8'h01, sample};
    end
    touched[bank][address] = 1'b1;
  endfunction

  // Mid-cycle: compare this cycle's outputs with the model, then step the model over the edge
  always @(negedge clk) begin
    bit take;
    bit grant [2];
    if (rst_n === 1'b1) begin
      check(stall === stall_expected,
            $sformatf("ring: stall %b in cycle %0d, the buffers hold %0d and %0d pairs", stall, cycle, pairs[0],
                      pairs[1]));
      if (stall === 1'b1) begin
        stall_cycles++;
        stall_length++;
        stall_longest = stall_length > stall_longest ? stall_length : stall_longest;
      end else begin
        stall_length = 0;
      end

      take = s3_valid && lane_en && !clear;
      for (int bank = 0; bank < 2; bank++) begin
        grant[bank] = read_request && read_bank == bank && !clear && (draining || pairs[bank] == 0);
      end
      check(read_grant === (grant[0] || grant[1]),
            $sformatf("ring: read grant %b in cycle %0d, the model gives %b (bank %0d, %0d pairs, drain %b)",
                      read_grant, cycle, grant[0] || grant[1], read_bank, pairs[read_bank], draining));
      read_grants += grant[0] || grant[1];
      waiting_reads += read_request && !(grant[0] || grant[1]);
      refused_offers += s3_valid && !lane_en && run;

      for (int bank = 0; bank < 2; bank++) begin
        if (!clear && pairs[bank] != 0 && !grant[bank]) begin
          entries[bank]++;
          if (entries[bank] == 2) begin
            entries[bank] = 0;
            pairs[bank]--;
          end
        end
      end
      if (take) begin
        takes++;
        for (int bank = 0; bank < 2; bank++) begin
          check(pairs[bank] < 2, $sformatf("ring: a pair taken in cycle %0d into bank %0d with two pairs waiting",
                                           cycle, bank));
          pairs[bank]++;
          most_pairs = pairs[bank] > most_pairs ? pairs[bank] : most_pairs;
          write_entry(bank, 0, s3_slot, set_count % 256, s3_data[48 * bank +: 24]);
          write_entry(bank, 1, s3_slot, set_count % 256, s3_data[48 * bank + 24 +: 24]);
        end
        if (s3_slot == 2'd3) begin
          set_count++;
        end
      end
      if (clear) begin
        pairs = '{0, 0};
        entries = '{0, 0};
      end

      if (!stall_expected && (pairs[0] == 2 || pairs[1] == 2)) begin
        if (draining) begin
          drain_rises++;
        end else begin
          plain_rises++;
        end
      end
      falls += stall_expected && pairs[0] < 2 && pairs[1] < 2;
      stall_expected = pairs[0] == 2 || pairs[1] == 2;
    end
  end

  // Results. Each is offered until taken, and slot 3 completes a set.
  int next_slot = 0;

  task automatic offer(int gap);
    repeat (gap) @(posedge clk);
    #(1.0);
    s3_valid = 1'b1;
    s3_slot = 2'(next_slot);
    for (int lane = 0; lane < 4; lane++) begin
      s3_data[24 * lane +: 24] = 24'($urandom);
    end
    do begin
      @(negedge clk);
    end while (!(lane_en === 1'b1));
    @(posedge clk);
    #(1.0);
    s3_valid = 1'b0;
    next_slot = (next_slot + 1) % 4;
  endtask

  // Compressor reads in at most every other cycle, to a random bank or to bank 0 alone
  bit reads_on = 1'b0;
  bit bank0_only = 1'b0;
  int read_percent = 50;

  initial begin : reads
    bit requested;
    requested = 1'b0;
    forever begin
      @(posedge clk);
      #(1.0);
      if (requested) begin
        read_request = 1'b0;
        requested = 1'b0;
      end else if (reads_on && $urandom_range(99) < read_percent) begin
        read_request = 1'b1;
        read_bank = bank0_only ? 1'b0 : 1'($urandom);
        read_address = 10'($urandom);
        requested = 1'b1;
      end
    end
  end

  // Read one word after the buffers have drained: request, then the macro and the pin register
  task automatic read_word(int bank, int address, output logic [63:0] data);
    @(posedge clk);
    #(1.0);
    read_request = 1'b1;
    read_bank = 1'(bank);
    read_address = 10'(address);
    @(negedge clk);
    check(read_grant === 1'b1, $sformatf("ring: read of bank %0d word %0d refused with empty buffers", bank, address));
    @(posedge clk);
    #(1.0);
    read_request = 1'b0;
    @(posedge clk);
    #(1.0);
    data = bank == 0 ? bank0_data : bank1_data;
  endtask

  task automatic wait_drained(string label);
    int waited;
    waited = 0;
    while ((pairs[0] != 0 || pairs[1] != 0 || stall !== 1'b0) && waited < 50) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
    check(pairs[0] == 0 && pairs[1] == 0 && stall === 1'b0 && ring_busy === 1'b0,
          $sformatf("ring: %s: buffers hold %0d and %0d pairs, stall %b, ring_busy %b after %0d cycles", label,
                    pairs[0], pairs[1], stall, ring_busy, waited));
  endtask

  // Two results k cycles apart, with the bank reads in a fixed phase
  task automatic pair_spacing(int spacing, int phase, output bit raised);
    int rises;
    reads_on = 1'b0;
    wait_drained("before a spacing test");
    reads_on = 1'b1;
    bank0_only = 1'b1;
    read_percent = 100;
    repeat (2 + phase) @(posedge clk);
    rises = drain_rises + plain_rises;
    offer(0);
    offer(spacing - 1);
    @(negedge clk);
    raised = (drain_rises + plain_rises) != rises;
    reads_on = 1'b0;
    bank0_only = 1'b0;
    read_percent = 50;
    wait_drained($sformatf("after two results %0d cycles apart", spacing));
  endtask

  task automatic report();
    $display("RING %0d results taken, %0d offers held by the stall, %0d stall cycles, longest %0d, %0d rises in a drain and %0d outside, %0d falls, %0d reads granted, %0d waited",
             takes, refused_offers, stall_cycles, stall_longest, drain_rises, plain_rises, falls, read_grants,
             waiting_reads);
    if (error_count == 0 && check_count > 0) begin
      $display("RING PASS");
    end else begin
      $display("RING FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  initial begin : main
    int seed;
    bit raised;
    int raised_within_four;
    logic [63:0] data;
    int compared;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (memory[bank, address]) begin
      memory[bank][address] = '0;
      touched[bank][address] = 1'b0;
    end

    // Reset and start-up clear
    #(1.0);
    rst_n = 1'b0;
    #(22.0);
    rst_n = 1'b1;
    @(posedge clk);
    #(1.0);
    clear = 1'b1;
    while (ring_clear_done !== 1'b1) begin
      @(posedge clk);
    end
    #(1.0);
    clear = 1'b0;
    run = 1'b1;

    // Outside a drain: writes go first, the buffers empty at once
    reads_on = 1'b1;
    for (int i = 0; i < 24; i++) begin
      offer($urandom_range(6, 1));
    end
    check(plain_rises == 0 && stall_cycles == 0,
          $sformatf("ring: stall before the drain, %0d rises", plain_rises));

    // Trigger, then a drain of the pre-trigger block, which is never handed out here
    while (next_slot != 3) begin
      offer(2);
    end
    #(1.0);
    trigger = 1'b1;
    @(posedge clk);
    #(1.0);
    trigger = 1'b0;
    offer(3);
    draining = 1'b1;
    check(dut.read_first === 1'b1, "ring: no drain after the trigger with a pre-trigger block");

    // Two results 1 to 4 cycles apart, in both phases of the reads
    raised_within_four = 0;
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int phase = 0; phase < 2; phase++) begin
        pair_spacing(spacing, phase, raised);
        if (spacing <= 4) begin
          raised_within_four += raised;
        end
        note($sformatf("two results %0d cycles apart, read phase %0d: stall %s", spacing, phase,
                       raised ? "raised" : "not raised"));
      end
    end
    check(raised_within_four >= 4,
          $sformatf("ring: two results within four cycles raised the stall only %0d times", raised_within_four));

    // Dense results against random reads: the stall holds them, and nothing is refused or lost. The
    // packer never takes the pre-trigger block here, so the run stays inside three blocks of the
    // capture, before the ring would drop block 4.
    for (int i = 0; i < 600; i++) begin
      offer($urandom_range(3) == 0 ? $urandom_range(8) : 0);
    end
    reads_on = 1'b0;
    wait_drained("after the dense results");
    check(stall_longest <= 4, $sformatf("ring: a stall of %0d cycles in a drain, more than four", stall_longest));
    check(drain_rises >= 50 && set_count < 190 && falls == drain_rises + plain_rises && most_pairs == 2,
          $sformatf("ring: %0d rises in the drain, %0d falls, at most %0d pairs waiting", drain_rises, falls,
                    most_pairs));

    // Every word written must hold the last pair written to it
    compared = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < CLEAR_WORDS; address++) begin
        if (touched[bank][address]) begin
          read_word(bank, address, data);
          compared++;
          check(data === memory[bank][address],
                $sformatf("ring: bank %0d word %0d holds 0x%016h, expected 0x%016h", bank, address, data,
                          memory[bank][address]));
        end
      end
    end
    note($sformatf("ring: %0d words read back", compared));
    check(compared > 300, $sformatf("ring: only %0d words written", compared));
    report();
  end

endmodule
