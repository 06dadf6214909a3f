//------------------------------------------------------------------------------
// rob_payload_fifo.sv
// Payload FIFO of 128 beats in eight macros
//------------------------------------------------------------------------------

module rob_payload_fifo
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  output logic [7:0]   free,
  input  logic         rd_en,
  input  logic         rd_repeat,
  input  logic         rd_release,
  output logic [511:0] rd_data,
  input  logic         skip_valid,
  input  logic [6:0]   skip_beats
);

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] read_advance;
  logic [7:0] released;
  logic [6:0] last_read;
  logic       macro_rd_en;
  logic [6:0] macro_rd_addr;

  //----------------------------------------------------------------------------
  // Pointers
  //----------------------------------------------------------------------------

  // A read and a skip in the same cycle both apply. The read takes the beat
  // at the old pointer, and the skip counts from the beat after it. A read
  // beat is freed when the reader releases it, so that no write can reach
  // its entry while the reader may still read it again.
  assign read_advance = (skip_valid ? skip_beats : 7'd0) + {6'd0, rd_en};
  assign released     = {1'b0, skip_valid ? skip_beats : 7'd0} + {7'd0, rd_release};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free          <= 8'(FIFO_BEATS);
    end else begin
      write_pointer <= write_pointer + {6'd0, wr_valid};
      read_pointer  <= read_pointer + read_advance;
      free          <= free + released - {7'd0, wr_valid};
    end
  end

  // repeated read
  always_ff @(posedge clk) begin
    if (rd_en)
      last_read <= read_pointer;
  end

  assign macro_rd_en   = rd_en || rd_repeat;
  assign macro_rd_addr = rd_repeat ? last_read : read_pointer;

  //----------------------------------------------------------------------------
  // Macros, 64 bits of the beat each
  //----------------------------------------------------------------------------

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    rob_sram_1r1w128x64 u_sram (
      .clk     (clk),
      .rd_en   (macro_rd_en),
      .rd_addr (macro_rd_addr),
      .rd_data (rd_data[64*slice +: 64]),
      .wr_en   (wr_valid),
      .wr_addr (write_pointer),
      .wr_data (wr_data[64*slice +: 64])
    );
  end

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_valid && free == 8'd0));
      assert (!(rd_en && rd_repeat));
      assert ({1'b0, free} + {1'b0, released} <= 9'(FIFO_BEATS));
    end
  end

endmodule
