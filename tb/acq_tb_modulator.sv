// Modulator strobe driver of the acq_core testbench
`timescale 1ns/1ps

module acq_tb_modulator
  import acq_tb_pkg::*;
(
  input  logic        clk,
  output logic [15:0] mod_data,
  output logic        mod_valid
);

  localparam int MAX_STROBES = 65536;

  // Strobe file: one word per strobe, {gap to the next strobe in cycles, mod_data}. Entries that the
  // file does not reach keep bit 31, which marks the end.
  logic [31:0] strobes [MAX_STROBES];
  int strobe_total = 0;

  // Playing the file from strobe 0, or free-running strobes of random data while the core is idle.
  // A free-running gap of 0 means 16 or 17 cycles at random. A gap below 15 breaks the port's rule on
  // purpose, so that the lanes fall behind the CIC.
  bit playing = 1'b0;
  bit idle_strobes = 1'b0;
  int idle_gap = 0;
  longint strobes_sent = 0;
  int play_epoch = 0;
  int started_epoch = 0;
  int next_strobe = 0;
  int countdown = 0;
  logic [31:0] lfsr = 32'hACE1_2468;

  initial begin
    mod_data = '0;
    mod_valid = 1'b0;
  end

  task automatic load(string path);
    for (int i = 0; i < MAX_STROBES; i++) begin
      strobes[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, strobes);
    strobe_total = 0;
    while (strobe_total < MAX_STROBES && strobes[strobe_total][31] == 1'b0) begin
      strobe_total++;
    end
    if (strobe_total == 0) begin
      fail($sformatf("strobe file %s holds no strobes", path));
    end
  endtask

  task automatic play();
    idle_strobes = 1'b0;
    play_epoch++;
    playing = 1'b1;
    while (started_epoch != play_epoch) begin
      @(posedge clk);
    end
  endtask

  task automatic halt();
    playing = 1'b0;
    idle_strobes = 1'b0;
  endtask

  task automatic wait_strobes(int count);
    while (next_strobe < count) begin
      @(posedge clk);
    end
  endtask

  // mod_data carries random bits between strobes, so that a sample taken without mod_valid shows up.
  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (mod_valid === 1'b1) begin
      strobes_sent <= strobes_sent + 1;
    end
    if (play_epoch != started_epoch) begin
      started_epoch <= play_epoch;
      next_strobe <= 0;
      countdown <= 0;
      mod_valid <= 1'b0;
    end else if (playing && countdown == 0 && next_strobe < strobe_total) begin
      mod_valid <= 1'b1;
      mod_data <= strobes[next_strobe][15:0];
      countdown <= int'(strobes[next_strobe][23:16]) - 1;
      next_strobe <= next_strobe + 1;
    end else if (idle_strobes && countdown == 0) begin
      mod_valid <= 1'b1;
      mod_data <= lfsr[15:0];
      countdown <= idle_gap > 0 ? idle_gap - 1 : 15 + int'(lfsr[16]);
    end else begin
      mod_valid <= 1'b0;
      mod_data <= lfsr[31:16];
      if (countdown > 0) begin
        countdown <= countdown - 1;
      end
    end
  end

endmodule
