// ---------------------------------------------------------------------------
// cal_sram_512x32.v  --  512x32 dual-port SRAM with read registers
// ---------------------------------------------------------------------------

// The macro registers address, data and controls at the rising edge of its
// port clock and drives dout 3 ns after the falling edge in the PDK model,
// where dout is undefined from just after every rising edge. Each dout goes
// straight to a flop on the next rising edge, so the read latency is one
// cycle: portN_rdata holds the word addressed in the previous cycle with
// the enable high, and is undefined after a write or idle cycle.
//
// A port 0 write reaches the array at the falling edge of its cycle. A read
// of that address from the next cycle on, on either port, returns the new
// word. A port 1 read of the same address in the same cycle is undefined.

module cal_sram_512x32 (
  input         port0_clk,
  input         port0_enable,
  input         port0_write,
  input  [8:0]  port0_addr,
  input  [31:0] port0_wdata,
  output [31:0] port0_rdata,
  input         port1_clk,
  input         port1_enable,
  input  [8:0]  port1_addr,
  output [31:0] port1_rdata
);

  wire [31:0] port0_dout;
  wire [31:0] port1_dout;
  reg  [31:0] port0_read_q;
  reg  [31:0] port1_read_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (port0_clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'hF),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_dout),
    .clk1   (port1_clk),
    .csb1   (~port1_enable),
    .addr1  (port1_addr),
    .dout1  (port1_dout)
  );

  // Read registers
  always @(posedge port0_clk) begin
    port0_read_q <= port0_dout;
  end

  always @(posedge port1_clk) begin
    port1_read_q <= port1_dout;
  end

  assign port0_rdata = port0_read_q;
  assign port1_rdata = port1_read_q;

endmodule
