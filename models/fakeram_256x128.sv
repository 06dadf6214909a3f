//------------------------------------------------------------------------------
// fakeram_256x128.sv
// Simulation model of the 256x128 single-port SRAM macro
//------------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // A write replaces the word; the kit's own model ORs it into the old one.
  // A read during a write returns the old word. As in the kit's models, the
  // word is defined only in the cycle after its access, and an edge without
  // ce_in makes the output unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
