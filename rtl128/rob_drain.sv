//------------------------------------------------------------------------------
// rob_drain.sv
// Drain job queue and copy command output
//------------------------------------------------------------------------------

module rob_drain
  import rob_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // drain jobs from the Update stage
  input  logic        run_push,
  input  run_t        run,
  output logic [2:0]  run_space,

  // reservation check, Classify cycle
  input  logic [8:0]  check_qpn,
  input  logic [7:0]  check_slot,
  output logic        check_reserved,

  // write data completed by the egress
  input  logic [7:0]  write_done,

  // pool release
  output logic        release_valid,
  output logic [8:0]  release_count,

  // copy commands
  output logic        cp_valid_q,
  input  logic        cp_ready,
  output logic [63:0] cp_src,
  output logic [63:0] cp_dst,
  output logic [8:0]  cp_count,
  output logic [2:0]  cp_size,
  output logic [8:0]  cp_qpn
);

  localparam int Depth = 4;

  //----------------------------------------------------------------------------
  // Job queue, head in entry 0
  //----------------------------------------------------------------------------

  run_t       queue [Depth];
  logic [2:0] queue_count;
  logic [2:0] next_count;
  logic       pop;
  logic [2:0] push_position;

  assign next_count    = queue_count + 3'(run_push) - 3'(pop);
  assign push_position = queue_count - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      run_space   <= 3'(Depth);
    end
    else begin
      queue_count <= next_count;
      run_space   <= 3'(Depth) - next_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < Depth; entry++) begin
      if (run_push && push_position == 3'(entry))
        queue[entry] <= run;
      else if (pop && entry < Depth - 1)
        queue[entry] <= queue[entry+1];
    end
  end

  //----------------------------------------------------------------------------
  // Job status beside each entry
  //----------------------------------------------------------------------------

  // The status of a job is worked out from its stored fields in the cycle
  // after the push, which keeps the late run fields and the write counters
  // off the reservation check and the pop. The same-QP wait puts every check
  // of the job's QP at least two cycles after its push. Slots and counts
  // are below 128, so only bits 6:0 of a run's first and count are read.
  logic       writes_done  [Depth];
  logic [6:0] span_last    [Depth];
  logic       span_wraps   [Depth];
  logic [7:0] tag_distance [Depth];
  logic [7:0] span_end     [Depth];

  always_comb begin
    for (int entry = 0; entry < Depth; entry++) begin
      tag_distance[entry] = write_done - queue[entry].write_tag;
      span_end[entry]     = {1'b0, queue[entry].first[6:0]} + {1'b0, queue[entry].count[6:0]};
    end
  end

  // The write counters wrap at 256 with at most 16 writes outstanding, so a
  // distance below 128 means that write_done has reached the tag. The flag
  // holds once set, because a job can wait behind the copy engine for longer
  // than the counters take to wrap.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < Depth; entry++) begin
      if (run_push && push_position == 3'(entry)) begin
        writes_done[entry] <= 1'b0;
      end
      else if (pop && entry < Depth - 1) begin
        writes_done[entry] <= writes_done[entry+1] | ~tag_distance[entry+1][7];
        span_last[entry]   <= span_end[entry+1][6:0] - 7'd1;
        span_wraps[entry]  <= (span_end[entry+1] > 8'd128);
      end
      else begin
        writes_done[entry] <= writes_done[entry] | ~tag_distance[entry][7];
        span_last[entry]   <= span_end[entry][6:0] - 7'd1;
        span_wraps[entry]  <= (span_end[entry] > 8'd128);
      end
    end
  end

  //----------------------------------------------------------------------------
  // Head job: first command, and the second where the ring wraps
  //----------------------------------------------------------------------------

  run_t        head;
  logic        head_valid;
  logic [3:0]  head_shift;
  logic [51:0] ring_base;
  logic [6:0]  first_count;
  logic [18:0] first_bytes;
  logic [51:0] first_src;
  logic [6:0]  second_count;
  logic [51:0] second_dst;

  assign head       = queue[0];
  assign head_valid = (queue_count != 3'd0);
  assign head_shift = 4'd5 + 4'(head.size);
  assign ring_base  = {head.ring, 12'h000};

  assign first_count  = span_wraps[0] ? 7'(8'd128 - {1'b0, head.first[6:0]}) : head.count[6:0];
  assign first_bytes  = 19'(first_count) << head_shift;
  assign first_src    = ring_base + (52'(head.first[6:0]) << head_shift);
  assign second_count = span_last[0] + 7'd1;

  // The second command follows the first in the output register, so its
  // destination is the first one's advanced by the bytes it copies.
  logic [51:0] cp_src_q;
  logic [51:0] cp_dst_q;
  logic [6:0]  cp_count_q;
  logic [2:0]  cp_size_q;
  logic [8:0]  cp_qpn_q;
  logic [18:0] cp_bytes_q;

  assign second_dst = cp_dst_q + 52'(cp_bytes_q);

  //----------------------------------------------------------------------------
  // Copy command register
  //----------------------------------------------------------------------------

  logic cp_free;
  logic second_pending;
  logic load_command;
  logic last_command;

  assign cp_free      = ~cp_valid_q | cp_ready;
  assign load_command = head_valid & cp_free & (second_pending | writes_done[0]);
  assign last_command = second_pending | ~span_wraps[0];
  assign pop          = load_command & last_command;

  always_ff @(posedge clk) begin
    if (rst) begin
      cp_valid_q     <= 1'b0;
      second_pending <= 1'b0;
    end
    else begin
      if (load_command)
        cp_valid_q <= 1'b1;
      else if (cp_ready)
        cp_valid_q <= 1'b0;

      if (load_command)
        second_pending <= ~last_command;
    end
  end

  always_ff @(posedge clk) begin
    if (load_command) begin
      cp_size_q <= head.size;
      cp_qpn_q  <= head.qpn;
      if (second_pending) begin
        cp_src_q   <= ring_base;
        cp_dst_q   <= second_dst;
        cp_count_q <= second_count;
      end
      else begin
        cp_src_q   <= first_src;
        cp_dst_q   <= head.dst;
        cp_count_q <= first_count;
        cp_bytes_q <= first_bytes;
      end
    end
  end

  assign cp_src   = {12'h000, cp_src_q};
  assign cp_dst   = {12'h000, cp_dst_q};
  assign cp_count = 9'(cp_count_q);
  assign cp_size  = cp_size_q;
  assign cp_qpn   = cp_qpn_q;

  assign release_valid = cp_valid_q & cp_ready;
  assign release_count = 9'(cp_count_q);

  //----------------------------------------------------------------------------
  // Reservations
  //----------------------------------------------------------------------------

  // A job leaves the queue when its last command is loaded, and its slots
  // stay reserved from this copy until that command is accepted.
  logic       held_valid;
  logic [8:0] held_qpn;
  logic [6:0] held_first;
  logic [6:0] held_last;
  logic       held_wraps;

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else if (load_command)
      held_valid <= last_command;
    else if (cp_ready)
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      held_qpn   <= head.qpn;
      held_first <= head.first[6:0];
      held_last  <= span_last[0];
      held_wraps <= span_wraps[0];
    end
  end

  // A span covers first to last, across slot 127 where it wraps. Bit 7 of
  // check_slot is zero.
  logic [Depth:0] above_first;
  logic [Depth:0] below_last;
  logic [Depth:0] covers;

  always_comb begin
    for (int entry = 0; entry < Depth; entry++) begin
      above_first[entry] = (check_slot[6:0] >= queue[entry].first[6:0]);
      below_last[entry]  = (check_slot[6:0] <= span_last[entry]);
      covers[entry]      = (queue_count > 3'(entry)) & (queue[entry].qpn == check_qpn) & (span_wraps[entry] ? (above_first[entry] | below_last[entry]) : (above_first[entry] & below_last[entry]));
    end

    above_first[Depth] = (check_slot[6:0] >= held_first);
    below_last[Depth]  = (check_slot[6:0] <= held_last);
    covers[Depth]      = held_valid & (held_qpn == check_qpn) & (held_wraps ? (above_first[Depth] | below_last[Depth]) : (above_first[Depth] & below_last[Depth]));
  end

  assign check_reserved = |covers;

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      push_when_space: assert (!(run_push && queue_count == 3'(Depth)));
      run_not_empty: assert (!run_push || (run.count != 9'd0 && run.count < 9'd128 && run.first < 8'd128));
      size_enabled: assert (!run_push || run.size != 3'd0);
    end
  end

endmodule
