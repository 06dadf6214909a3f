//------------------------------------------------------------------------------
// rob_egress.sv
// Write command queue, realignment and write data
//------------------------------------------------------------------------------

module rob_egress
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // jobs from the classifier
  input  logic         job_valid,
  input  job_t         job,
  output logic [3:0]   job_space,
  output logic [7:0]   write_issued,
  output logic [7:0]   write_done,

  // payload FIFO
  output logic         fifo_rd_en,
  output logic         fifo_rd_repeat,
  output logic         fifo_rd_release,
  input  logic [511:0] fifo_rd_data,
  output logic         fifo_skip_valid,
  output logic [6:0]   fifo_skip_beats,

  // configuration beats
  output logic         cfg_beat_valid,
  output logic [511:0] cfg_beat_data,
  output logic [6:0]   cfg_beat_bytes,
  output logic         cfg_beat_last,
  input  logic         cfg_beat_ready,

  // write command
  output logic         wcmd_valid_q,
  input  logic         wcmd_ready,
  output logic [63:0]  wcmd_addr,
  output logic [12:0]  wcmd_len,
  output logic [8:0]   wcmd_qpn,

  // write data
  output logic [511:0] wdat_data,
  output logic [63:0]  wdat_keep,
  output logic         wdat_last,
  output logic         wdat_valid_q,
  input  logic         wdat_ready
);

  localparam int JOB_DEPTH     = 8;
  localparam int COMMAND_DEPTH = 8;

  // last_index and last_bytes describe the last output beat
  typedef struct packed {
    job_kind_t  kind;
    logic [6:0] beats;
    logic [5:0] hlen;
    logic [6:0] last_index;
    logic [6:0] last_bytes;
  } read_job_t;

  typedef struct packed {
    logic [51:0] addr;
    logic [12:0] len;
    logic [8:0]  qpn;
  } command_entry_t;

  // per-beat control that travels with the data
  typedef struct packed {
    logic       output_beat;
    logic       last;
    logic [6:0] bytes;
    logic       config_beat;
    logic [5:0] hlen;
  } beat_control_t;

  //----------------------------------------------------------------------------
  // Job queue
  //----------------------------------------------------------------------------

  logic [12:0] payload_end;
  logic [12:0] payload_bytes;
  logic [12:0] payload_last_offset;
  logic        payload_empty;
  read_job_t   job_in;

  // Payload bytes run from hlen up to the ICRC, four bytes before the end.
  assign payload_end         = {job.beats - 7'd1, 6'd0} + 13'(job.last_bytes) - 13'd4;
  assign payload_bytes       = payload_end - 13'(job.hlen);
  assign payload_last_offset = payload_bytes - 13'd1;
  assign payload_empty       = payload_bytes == 13'd0;

  // A configuration packet without payload still gives one empty last beat.
  always_comb begin
    job_in.kind  = job.kind;
    job_in.beats = job.beats;
    job_in.hlen  = job.hlen;
    if (payload_empty) begin
      job_in.last_index = 7'd0;
      job_in.last_bytes = 7'd0;
    end else begin
      job_in.last_index = payload_last_offset[12:6];
      job_in.last_bytes = 7'(payload_last_offset[5:0]) + 7'd1;
    end
  end

  logic [2:0]  job_wr_ptr;
  logic [2:0]  job_rd_ptr;
  logic [3:0]  job_count;
  logic        job_pop;
  read_job_t   job_entries [JOB_DEPTH];
  read_job_t   head;
  logic        head_valid;

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_job_entry
    logic      entry_clk;
    read_job_t entry;

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (job_valid && job_wr_ptr == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= job_in;
    end

    assign job_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_wr_ptr <= '0;
      job_rd_ptr <= '0;
      job_count  <= '0;
    end else begin
      if (job_valid)
        job_wr_ptr <= job_wr_ptr + 3'd1;
      if (job_pop)
        job_rd_ptr <= job_rd_ptr + 3'd1;
      job_count <= job_count + 4'(job_valid) - 4'(job_pop);
    end
  end

  assign head       = job_entries[job_rd_ptr];
  assign head_valid = job_count != 4'd0;

  //----------------------------------------------------------------------------
  // Command queue and write command register
  //----------------------------------------------------------------------------

  logic           command_push;
  logic           command_free;
  logic           command_bypass;
  logic           command_store;
  logic           command_take;
  logic [2:0]     command_wr_ptr;
  logic [2:0]     command_rd_ptr;
  logic [3:0]     command_count;
  command_entry_t command_in;
  command_entry_t command_entries [COMMAND_DEPTH];
  command_entry_t command_head;
  command_entry_t command_out;
  logic           command_out_clk;

  assign command_push   = job_valid && job.kind == JOB_WRITE;
  assign command_free   = !wcmd_valid_q || wcmd_ready;
  assign command_take   = command_free && command_count != 4'd0;
  assign command_bypass = command_free && command_count == 4'd0 && command_push;
  assign command_store  = command_push && !command_bypass;

  assign command_in.addr = job.addr;
  assign command_in.len  = job.len;
  assign command_in.qpn  = job.qpn;

  for (genvar i = 0; i < COMMAND_DEPTH; i++) begin : g_command_entry
    logic           entry_clk;
    command_entry_t entry;

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (command_push && command_wr_ptr == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= command_in;
    end

    assign command_entries[i] = entry;
  end

  assign command_head = command_entries[command_rd_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      command_wr_ptr <= '0;
      command_rd_ptr <= '0;
      command_count  <= '0;
      wcmd_valid_q   <= 1'b0;
    end else begin
      if (command_store)
        command_wr_ptr <= command_wr_ptr + 3'd1;
      if (command_take)
        command_rd_ptr <= command_rd_ptr + 3'd1;
      command_count <= command_count + 4'(command_store) - 4'(command_take);
      if (command_free)
        wcmd_valid_q <= command_take || command_bypass;
    end
  end

  // A write job that finds the command path empty goes straight to the
  // register, so wcmd_valid rises at the edge that queues the job.
  rob_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_take || command_bypass),
    .scan_en   (scan_en),
    .gated_clk (command_out_clk)
  );

  always_ff @(posedge command_out_clk) begin
    if (command_count != 4'd0)
      command_out <= command_head;
    else
      command_out <= command_in;
  end

  assign wcmd_addr = {12'd0, command_out.addr};
  assign wcmd_len  = command_out.len;
  assign wcmd_qpn  = command_out.qpn;

  //----------------------------------------------------------------------------
  // Space and write counters
  //----------------------------------------------------------------------------

  logic [3:0] job_used;
  logic [3:0] command_used;
  logic [3:0] used_next;
  logic [7:0] command_accepted;
  logic [7:0] data_finished;
  logic [7:0] command_lead;

  // A job leaves its queue when its data is read, and its command may still be
  // waiting, so the space offered is that of the fuller queue. Entries freed
  // at an edge are counted a cycle late, which keeps the ready inputs and the
  // read sequencer off this path.
  assign job_used     = job_count + 4'(job_valid);
  assign command_used = command_count + 4'(command_push);
  assign used_next    = job_used > command_used ? job_used : command_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_space        <= 4'(JOB_DEPTH);
      write_issued     <= '0;
      command_accepted <= '0;
      data_finished    <= '0;
    end else begin
      job_space <= 4'(JOB_DEPTH) - used_next;
      if (command_push)
        write_issued <= write_issued + 8'd1;
      if (wcmd_valid_q && wcmd_ready)
        command_accepted <= command_accepted + 8'd1;
      if (wdat_valid_q && wdat_ready && wdat_last)
        data_finished <= data_finished + 8'd1;
    end
  end

  // A write is done only when both its command and its last data beat have
  // been accepted. The DMA engine executes in command order, so a copy that
  // overtook a write's command would read the slot before that write.
  assign command_lead = command_accepted - data_finished;
  assign write_done   = command_lead[7] ? command_accepted : data_finished;

  //----------------------------------------------------------------------------
  // FIFO read sequencer
  //----------------------------------------------------------------------------

  logic          advance;
  logic          skid_valid;
  logic          head_skip;
  logic          read_issue;
  logic          read_last;
  logic [6:0]    beat_index;
  beat_control_t read_control;

  // The pipeline moves only while the skid register is empty, and a read is
  // issued only on such a cycle.
  assign advance    = !skid_valid;
  assign head_skip  = head.kind != JOB_WRITE && head.kind != JOB_CONFIG;
  assign read_issue = advance && head_valid && !head_skip;
  assign read_last  = beat_index == head.beats - 7'd1;
  assign job_pop    = head_valid && (head_skip || read_last && read_issue);

  assign fifo_rd_en      = read_issue;
  assign fifo_skip_valid = head_valid && head_skip;
  assign fifo_skip_beats = head.beats;

  always_ff @(posedge clk) begin
    if (rst)
      beat_index <= '0;
    else if (read_issue)
      beat_index <= read_last ? 7'd0 : beat_index + 7'd1;
  end

  always_comb begin
    read_control.output_beat = beat_index <= head.last_index;
    read_control.last        = beat_index == head.last_index;
    read_control.bytes       = read_control.last ? head.last_bytes : 7'd64;
    read_control.config_beat = head.kind == JOB_CONFIG;
    read_control.hlen        = head.hlen;
  end

  //----------------------------------------------------------------------------
  // Realignment pipeline
  //----------------------------------------------------------------------------

  // Every beat is rotated down by hlen bytes in two steps, eight-byte steps
  // from the FIFO output and single bytes after it. Output beat j then takes
  // bytes below 64 - hlen from beat j and the rest from beat j+1.
  logic          read_valid;
  beat_control_t read_control_q;
  logic          coarse_valid;
  beat_control_t coarse_control;
  logic [511:0]  coarse_data;
  logic [511:0]  coarse_next;
  logic          coarse_clk;
  logic          fine_valid;
  beat_control_t fine_control;
  logic [63:0]   fine_merge;
  logic [63:0]   merge_next;
  logic [511:0]  fine_data;
  logic [511:0]  fine_next;
  logic          fine_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      coarse_valid <= 1'b0;
      fine_valid   <= 1'b0;
    end else if (advance) begin
      read_valid   <= read_issue;
      coarse_valid <= read_valid;
      fine_valid   <= coarse_valid;
    end
  end

  // The macros keep a read word for one cycle only. While the pipeline is
  // held with a word read, the FIFO reads that entry again on every cycle, and
  // frees it only once the coarse register has taken it.
  assign fifo_rd_repeat  = read_valid && !advance;
  assign fifo_rd_release = read_valid && advance;

  always_ff @(posedge clk) begin
    if (advance && read_issue)
      read_control_q <= read_control;
    if (advance && read_valid)
      coarse_control <= read_control_q;
    if (advance && coarse_valid) begin
      fine_control <= coarse_control;
      fine_merge   <= merge_next;
    end
  end

  // bytes of output beat j that come from beat j+1
  always_comb begin
    for (int i = 0; i < 64; i++)
      merge_next[i] = 7'(i) + 7'(coarse_control.hlen) >= 7'd64;
  end

  // coarse rotation
  always_comb begin
    logic [1023:0] doubled;
    doubled     = {fifo_rd_data, fifo_rd_data};
    coarse_next = doubled[64 * read_control_q.hlen[5:3] +: 512];
  end

  rob_clock_gate u_coarse_gate (
    .clk       (clk),
    .enable    (advance && read_valid),
    .scan_en   (scan_en),
    .gated_clk (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_data <= coarse_next;
  end

  // fine rotation
  always_comb begin
    logic [1023:0] doubled;
    doubled   = {coarse_data, coarse_data};
    fine_next = doubled[8 * coarse_control.hlen[2:0] +: 512];
  end

  rob_clock_gate u_fine_gate (
    .clk       (clk),
    .enable    (advance && coarse_valid),
    .scan_en   (scan_en),
    .gated_clk (fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    fine_data <= fine_next;
  end

  //----------------------------------------------------------------------------
  // Output beat
  //----------------------------------------------------------------------------

  logic         emit;
  logic [511:0] emit_data;
  logic [63:0]  emit_keep;

  assign emit = advance && fine_valid && fine_control.output_beat;

  // byte merge and keep
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (fine_merge[i])
        emit_data[8*i +: 8] = fine_next[8*i +: 8];
      else
        emit_data[8*i +: 8] = fine_data[8*i +: 8];
      emit_keep[i] = 7'(i) < fine_control.bytes;
    end
  end

  //----------------------------------------------------------------------------
  // Output and skid registers
  //----------------------------------------------------------------------------

  // The skid register takes the beat that arrives while the output register is
  // held, so that the ready inputs drive only these two registers.
  logic         config_valid_q;
  logic         output_pop;
  logic         output_free;
  logic         output_load;
  logic         skid_load;
  logic         skid_config;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic [6:0]   skid_bytes;
  logic         skid_last;
  logic         skid_clk;
  logic [511:0] output_data;
  logic [63:0]  output_keep;
  logic [6:0]   output_bytes;
  logic         output_last;
  logic         output_clk;

  assign output_pop  = wdat_valid_q && wdat_ready || config_valid_q && cfg_beat_ready;
  assign output_free = !(wdat_valid_q || config_valid_q) || output_pop;
  assign output_load = output_free && (skid_valid || emit);
  assign skid_load   = emit && !output_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      wdat_valid_q   <= 1'b0;
      config_valid_q <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      if (output_free) begin
        if (skid_valid) begin
          wdat_valid_q   <= !skid_config;
          config_valid_q <= skid_config;
        end else begin
          wdat_valid_q   <= emit && !fine_control.config_beat;
          config_valid_q <= emit && fine_control.config_beat;
        end
      end
      if (skid_load)
        skid_valid <= 1'b1;
      else if (output_free)
        skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load)
      skid_config <= fine_control.config_beat;
  end

  rob_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= emit_data;
    skid_keep  <= emit_keep;
    skid_bytes <= fine_control.bytes;
    skid_last  <= fine_control.last;
  end

  // The gate also opens in reset, so that keep and last are never unknown.
  rob_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load || rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid)
      output_data <= skid_data;
    else
      output_data <= emit_data;
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      output_keep  <= '0;
      output_bytes <= '0;
      output_last  <= 1'b0;
    end else if (skid_valid) begin
      output_keep  <= skid_keep;
      output_bytes <= skid_bytes;
      output_last  <= skid_last;
    end else begin
      output_keep  <= emit_keep;
      output_bytes <= fine_control.bytes;
      output_last  <= fine_control.last;
    end
  end

  assign wdat_data      = output_data;
  assign wdat_keep      = output_keep;
  assign wdat_last      = output_last;
  assign cfg_beat_valid = config_valid_q;
  assign cfg_beat_data  = output_data;
  assign cfg_beat_bytes = output_bytes;
  assign cfg_beat_last  = output_last;

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (job_valid) begin
        assert (job_space != 4'd0);
        assert (job_count < 4'(JOB_DEPTH) || job_pop);
        assert (job.beats != 7'd0 && job.beats <= 7'(MAX_BEATS));
        assert (job.last_bytes != 7'd0 && job.last_bytes <= 7'd64);
      end
      if (job_valid && job.kind == JOB_WRITE)
        assert (job.len != 13'd0 && payload_bytes == job.len);
      if (job_valid && job.kind == JOB_CONFIG)
        assert (payload_end >= 13'(job.hlen));
      if (command_store)
        assert (command_count < 4'(COMMAND_DEPTH) || command_take);
      if (skid_load)
        assert (!skid_valid);
    end
  end

endmodule
