// One ring bank: its write buffer, the port arbiter and the 1024x64 macro, or the 2048x64 macro of the deep ring.
//
// Stage-3 results arrive as pairs (lanes 2b and 2b+1 of one slot) and wait in a buffer of two pairs. The port
// serves the start-up clear, a compressor read or one buffered entry per cycle. A read goes first while
// read_first is high (pre-trigger drain), and a waiting write goes first otherwise.
module acq_ring_bank #(
  parameter int RING_DEPTH = 256,
  parameter bit TWO_CYCLE_READ = (RING_DEPTH == 512),
  localparam int POSITION_BITS = $clog2(RING_DEPTH),
  localparam int ADDRESS_BITS = POSITION_BITS + 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        clear_write,
  input  logic [ADDRESS_BITS-1:0] clear_address,

  input  logic        push,
  input  logic [1:0]  push_slot,
  input  logic [POSITION_BITS-1:0] push_position,
  input  logic [23:0] push_low,
  input  logic [23:0] push_high,

  input  logic        read_request,
  input  logic        read_first,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic        read_grant,
  output logic [63:0] read_data,

  output logic        full_next,
  output logic        pending,
  output logic        tail_pending
);

  // Pair buffer
  logic [1:0]  pair_slot     [2];
  logic [POSITION_BITS-1:0] pair_position [2];
  logic [23:0] pair_low      [2];
  logic [23:0] pair_high     [2];
  logic        head;
  logic [1:0]  pairs;
  logic        second;

  logic        tail;
  logic        write_go;
  logic        pop;
  logic [1:0]  pairs_next;

  assign tail = head ^ pairs[0];
  assign read_grant = read_request & ~clear & (read_first | (pairs == 2'd0));
  assign write_go = ~clear & (pairs != 2'd0) & ~read_grant;
  assign pop = write_go & second;

  always_comb begin
    pairs_next = pairs;
    if (push & ~pop) begin
      pairs_next = pairs + 2'd1;
    end else if (pop & ~push) begin
      pairs_next = pairs - 2'd1;
    end
  end

  assign full_next = ~clear & (pairs_next == 2'd2);
  assign pending = (pairs != 2'd0);
  assign tail_pending = ((pairs != 2'd0) & (pair_slot[head] == 2'd3)) | ((pairs == 2'd2) & (pair_slot[~head] == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= 1'b0;
      pairs  <= 2'd0;
      second <= 1'b0;
    end else if (clear) begin
      head   <= 1'b0;
      pairs  <= 2'd0;
      second <= 1'b0;
    end else begin
      pairs <= pairs_next;
      if (pop) begin
        head   <= ~head;
        second <= 1'b0;
      end else if (write_go) begin
        second <= 1'b1;
      end
    end
  end

  // The stall flag keeps a third pair out.
  assert property (@(posedge clk) disable iff (!rst_n) !(push & (pairs == 2'd2) & ~pop));

  // Pair writes
  logic buffer_load;
  logic buffer_clk;

  assign buffer_load = push;

  acq_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (buffer_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    pair_slot[tail]     <= push_slot;
    pair_position[tail] <= push_position;
    pair_low[tail]      <= push_low;
    pair_high[tail]     <= push_high;
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer_hold
    assert property (@(posedge clk) disable iff (!rst_n) !buffer_load |=> $stable(pair_slot[i]));
    assert property (@(posedge clk) disable iff (!rst_n) !buffer_load |=> $stable(pair_position[i]));
    assert property (@(posedge clk) disable iff (!rst_n) !buffer_load |=> $stable(pair_low[i]));
    assert property (@(posedge clk) disable iff (!rst_n) !buffer_load |=> $stable(pair_high[i]));
  end

  // Port
  logic [31:0] entry;
  logic [ADDRESS_BITS-1:0] write_address;
  logic        enable;
  logic        write;
  logic [ADDRESS_BITS-1:0] address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Status byte 0x01 marks a written sample; the clear leaves 0x00.
  assign entry = {8'h01, (second ? pair_high[head] : pair_low[head])};
  assign write_address = {second, pair_slot[head], pair_position[head][POSITION_BITS-1:1]};

  assign enable = clear_write | read_grant | write_go;
  assign write = clear_write | write_go;
  assign address = clear ? clear_address : (read_grant ? read_address : write_address);
  assign write_data = clear ? 64'd0 : {entry, entry};
  assign write_mask = (clear | ~pair_position[head][0]) ? {{32{clear}}, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'd0};

  if (RING_DEPTH == 512) begin : g_deep
    acq_sram_2048x64 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .write_mask (write_mask),
      .read_data  (read_data)
    );

    // Two-cycle read
    // The macro's output is taken two edges after the read, so the edge in between must not read again. A write
    // may use it, because the macro holds its output through a write with A_REN low.
    logic reading;

    assign reading = enable & ~write;

    assert property (@(posedge clk) disable iff (!rst_n) reading |=> ~reading);
    assert property (@(posedge clk) disable iff (!rst_n) $past(reading, 2) |-> $stable(read_data));
  end else begin : g_standard
    acq_sram_1024x64 #(
      .PIN_REGISTER (!TWO_CYCLE_READ)
    ) u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .write_mask (write_mask),
      .read_data  (read_data)
    );

    // Two-cycle read of the fast grade, kept as the deep bank's
    if (TWO_CYCLE_READ) begin : g_two_cycle
      logic reading;

      assign reading = enable & ~write;

      assert property (@(posedge clk) disable iff (!rst_n) reading |=> ~reading);
      assert property (@(posedge clk) disable iff (!rst_n) $past(reading, 2) |-> $stable(read_data));
    end
  end

endmodule
