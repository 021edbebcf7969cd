// APB slave: the pclk half of the register handshake
module acq_regs (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        reg_req,
  output logic [11:0] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic ack_seen;
  logic request_start;
  logic respond;

  acq_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  // A new request waits until the previous acknowledge is seen low
  assign request_start = apb_psel & ~reg_req & ~apb_pready & ~ack_seen;
  assign respond = reg_req & ack_seen & apb_penable;

  // Request fields have no reset, so that a pclk reset cannot change them while the clk side copies them.
  always_ff @(posedge pclk) begin
    if (request_start) begin
      reg_addr  <= apb_paddr;
      reg_write <= apb_pwrite;
      reg_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 1'b0;
    end else if (request_start) begin
      reg_req <= 1'b1;
    end else if (respond) begin
      reg_req <= 1'b0;
    end
  end

  // Answer
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready <= respond;
      if (respond) begin
        apb_pslverr <= reg_error;
        apb_prdata  <= reg_rdata;
      end else begin
        apb_pslverr <= 1'b0;
      end
    end
  end

endmodule
