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
  logic [7:0] skipped;
  logic [7:0] released;
  logic       outstanding;
  logic       outstanding_next;
  logic [7:0] deferred;
  logic [7:0] deferred_next;
  logic [6:0] last_read;
  logic       macro_rd_en;
  logic [6:0] macro_rd_addr;

  //----------------------------------------------------------------------------
  // Pointers
  //----------------------------------------------------------------------------

  // A read and a skip in the same cycle both apply. The read takes the beat
  // at the old pointer, and the skip counts from the beat after it.
  assign skipped      = {1'b0, skip_valid ? skip_beats : 7'd0};
  assign read_advance = skipped[6:0] + {6'd0, rd_en};

  // A read entry is outstanding from its read until the reader releases it,
  // since the reader may read it again until then. Free entries run from the
  // write pointer up to the oldest entry not yet freed, so no entry after an
  // outstanding one may be freed before it: beats skipped while an entry is
  // outstanding lie after it in the ring, and are deferred and freed together
  // with it. A read in the cycle of a release makes a new outstanding entry,
  // and a skip in that cycle lies after the new one.
  assign outstanding_next = rd_en || (outstanding && !rd_release);

  always_comb begin
    if (rd_release) begin
      released      = 8'd1 + deferred + (rd_en ? 8'd0 : skipped);
      deferred_next = rd_en ? skipped : 8'd0;
    end else if (outstanding_next) begin
      released      = 8'd0;
      deferred_next = deferred + skipped;
    end else begin
      released      = skipped;
      deferred_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free          <= 8'(FIFO_BEATS);
      outstanding   <= 1'b0;
      deferred      <= '0;
    end else begin
      write_pointer <= write_pointer + {6'd0, wr_valid};
      read_pointer  <= read_pointer + read_advance;
      free          <= free + released - {7'd0, wr_valid};
      outstanding   <= outstanding_next;
      deferred      <= deferred_next;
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
      assert (!(rd_release && !outstanding));
      assert (!(rd_repeat && !outstanding));
      assert (!(rd_en && outstanding && !rd_release));
      assert ({1'b0, free} + {1'b0, released} <= 9'(FIFO_BEATS));
    end
  end

endmodule
