//------------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Simulation model of the 128x64 1R1W register file macro
//------------------------------------------------------------------------------

// The ports follow the macro's Liberty and LEF views; the kit's Verilog model
// has single-port pins that do not match them.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // As in the kit's models, the read word is defined only in the cycle after
  // its read. Any edge without a read makes the output unknown.
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
