//------------------------------------------------------------------------------
// alnair_rob.sv
// Receive ordering and reorder-buffer block, top level
//------------------------------------------------------------------------------

module alnair_rob
  import rob_pkg::*;
(
  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // ingress stream
  input  logic [511:0] rx_tdata,
  input  logic [63:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // header descriptors
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [8:0]   hdr_qpn,
  input  logic [23:0]  hdr_psn,
  input  logic [5:0]   hdr_hlen,
  input  logic         hdr_config,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // DMA write command
  output logic         wcmd_valid,
  input  logic         wcmd_ready,
  output logic [63:0]  wcmd_addr,
  output logic [12:0]  wcmd_len,
  output logic [8:0]   wcmd_qpn,

  // DMA write data
  output logic [511:0] wdat_data,
  output logic [63:0]  wdat_keep,
  output logic         wdat_last,
  output logic         wdat_valid,
  input  logic         wdat_ready,

  // copy commands
  output logic         cp_valid,
  input  logic         cp_ready,
  output logic [63:0]  cp_src,
  output logic [63:0]  cp_dst,
  output logic [8:0]   cp_count,
  output logic [2:0]   cp_size,
  output logic [8:0]   cp_qpn,

  // events
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [191:0] evt_data,

  // transmit clock and reset
  input  logic         clk_tx,
  input  logic         rst_tx_n,

  // pass-through bus
  input  logic [511:0] txp_in_data,
  input  logic [63:0]  txp_in_ctrl,
  output logic [511:0] txp_out_data,
  output logic [63:0]  txp_out_ctrl
);

  //----------------------------------------------------------------------------
  // Resets
  //----------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic tx_rst_n_sync;
  logic core_reset;
  logic tx_reset;

  rob_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  rob_sync u_tx_reset_sync (
    .clk        (clk_tx),
    .rst_n      (rst_tx_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (tx_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;
  assign tx_reset   = ~tx_rst_n_sync;

  //----------------------------------------------------------------------------
  // Handshake gating
  //----------------------------------------------------------------------------

  // The synchronizer output falls with the pin, so every ready and valid
  // output drops at once and no transfer completes into logic in reset.
  logic rx_tready_q;
  logic hdr_ready_q;
  logic wcmd_valid_q;
  logic wdat_valid_q;
  logic cp_valid_q;
  logic evt_valid_q;
  logic hdr_fire;

  assign rx_tready  = rx_tready_q  & core_rst_n_sync;
  assign hdr_ready  = hdr_ready_q  & core_rst_n_sync;
  assign wcmd_valid = wcmd_valid_q & core_rst_n_sync;
  assign wdat_valid = wdat_valid_q & core_rst_n_sync;
  assign cp_valid   = cp_valid_q   & core_rst_n_sync;
  assign evt_valid  = evt_valid_q  & core_rst_n_sync;

  assign hdr_fire = hdr_valid & hdr_ready;

  // chains are stitched in layout
  assign scan_out = '0;

  //----------------------------------------------------------------------------
  // Ingress, ICRC and payload FIFO
  //----------------------------------------------------------------------------

  logic         sweep_active;
  logic [7:0]   sweep_addr;
  logic [2:0]   record_count;
  logic         header_valid;
  header_t      header;
  logic         fifo_wr_valid;
  logic [511:0] fifo_wr_data;
  logic [7:0]   fifo_free;
  logic         fifo_rd_en;
  logic         fifo_rd_repeat;
  logic         fifo_rd_release;
  logic [511:0] fifo_rd_data;
  logic         fifo_skip_valid;
  logic [6:0]   fifo_skip_beats;

  rob_ingress u_ingress (
    .clk           (clk_core),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .rx_tdata      (rx_tdata),
    .rx_tkeep      (rx_tkeep),
    .rx_tlast      (rx_tlast),
    .rx_tvalid     (rx_tvalid),
    .rx_tready_q   (rx_tready_q),
    .hdr_fire      (hdr_fire),
    .hdr_qpn       (hdr_qpn),
    .hdr_psn       (hdr_psn),
    .hdr_hlen      (hdr_hlen),
    .hdr_config    (hdr_config),
    .record_count  (record_count),
    .header_valid  (header_valid),
    .header        (header),
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_free     (fifo_free)
  );

  rob_payload_fifo u_payload_fifo (
    .clk        (clk_core),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .wr_valid   (fifo_wr_valid),
    .wr_data    (fifo_wr_data),
    .free       (fifo_free),
    .rd_en      (fifo_rd_en),
    .rd_repeat  (fifo_rd_repeat),
    .rd_release (fifo_rd_release),
    .rd_data    (fifo_rd_data),
    .skip_valid (fifo_skip_valid),
    .skip_beats (fifo_skip_beats)
  );

  //----------------------------------------------------------------------------
  // Slot grid: classifier, bitmap, pool and drain
  //----------------------------------------------------------------------------

  logic         cmd_valid;
  command_t     cmd;
  logic         cmd_ready;
  logic         cfg_done;

  logic         bitmap_read;
  logic [8:0]   bitmap_read_qpn;
  logic [7:0]   bitmap_read_index;
  logic         bitmap_bit_set;
  bitmap_op_t   bitmap_op;
  logic         bitmap_half;
  logic [127:0] bitmap_wdata;
  logic [8:0]   bitmap_run_length;
  logic [127:0] bitmap_half_data;

  logic [8:0]   pool_query_staged;
  logic         pool_drop;
  logic         pool_stage;
  logic         pool_adjust;
  logic [8:0]   pool_adjust_old;
  logic [8:0]   pool_adjust_new;
  logic         limit_write;
  logic [1:0]   limit_index;
  logic [15:0]  limit_wdata;
  logic [15:0]  limit_rdata;
  logic         pool_release;
  logic [8:0]   pool_release_count;

  logic         run_push;
  run_t         run;
  logic [2:0]   run_space;
  logic [8:0]   check_qpn;
  logic [7:0]   check_slot;
  logic         check_reserved;

  logic         job_valid;
  job_t         job;
  logic [3:0]   job_space;
  logic [7:0]   write_issued;
  logic [7:0]   write_done;

  logic         evt_push;
  logic [191:0] evt_word;
  logic [2:0]   evt_space;

  rob_classifier u_classifier (
    .clk                (clk_core),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .sweep_active       (sweep_active),
    .sweep_addr         (sweep_addr),
    .hdr_ready_q        (hdr_ready_q),
    .hdr_fire           (hdr_fire),
    .record_count       (record_count),
    .header_valid       (header_valid),
    .header             (header),
    .cmd_valid          (cmd_valid),
    .cmd                (cmd),
    .cmd_ready          (cmd_ready),
    .cfg_done           (cfg_done),
    .bitmap_read        (bitmap_read),
    .bitmap_read_qpn    (bitmap_read_qpn),
    .bitmap_read_index  (bitmap_read_index),
    .bitmap_bit_set     (bitmap_bit_set),
    .bitmap_op          (bitmap_op),
    .bitmap_half        (bitmap_half),
    .bitmap_wdata       (bitmap_wdata),
    .bitmap_run_length  (bitmap_run_length),
    .bitmap_half_data   (bitmap_half_data),
    .pool_query_staged  (pool_query_staged),
    .pool_drop          (pool_drop),
    .pool_stage         (pool_stage),
    .pool_adjust        (pool_adjust),
    .pool_adjust_old    (pool_adjust_old),
    .pool_adjust_new    (pool_adjust_new),
    .limit_write        (limit_write),
    .limit_index        (limit_index),
    .limit_wdata        (limit_wdata),
    .limit_rdata        (limit_rdata),
    .run_push           (run_push),
    .run                (run),
    .run_space          (run_space),
    .check_qpn          (check_qpn),
    .check_slot         (check_slot),
    .check_reserved     (check_reserved),
    .job_valid          (job_valid),
    .job                (job),
    .job_space          (job_space),
    .write_issued       (write_issued),
    .evt_push           (evt_push),
    .evt_word           (evt_word),
    .evt_space          (evt_space)
  );

  rob_bitmap u_bitmap (
    .clk          (clk_core),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .read         (bitmap_read),
    .read_qpn     (bitmap_read_qpn),
    .read_index   (bitmap_read_index),
    .bit_set      (bitmap_bit_set),
    .op           (bitmap_op),
    .half         (bitmap_half),
    .wdata        (bitmap_wdata),
    .run_length   (bitmap_run_length),
    .half_data    (bitmap_half_data)
  );

  rob_pool u_pool (
    .clk           (clk_core),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .query_staged  (pool_query_staged),
    .drop          (pool_drop),
    .stage         (pool_stage),
    .adjust        (pool_adjust),
    .adjust_old    (pool_adjust_old),
    .adjust_new    (pool_adjust_new),
    .limit_write   (limit_write),
    .limit_index   (limit_index),
    .limit_wdata   (limit_wdata),
    .limit_rdata   (limit_rdata),
    .release_valid (pool_release),
    .release_count (pool_release_count)
  );

  rob_drain u_drain (
    .clk            (clk_core),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .run_push       (run_push),
    .run            (run),
    .run_space      (run_space),
    .check_qpn      (check_qpn),
    .check_slot     (check_slot),
    .check_reserved (check_reserved),
    .write_done     (write_done),
    .release_valid  (pool_release),
    .release_count  (pool_release_count),
    .cp_valid_q     (cp_valid_q),
    .cp_ready       (cp_ready),
    .cp_src         (cp_src),
    .cp_dst         (cp_dst),
    .cp_count       (cp_count),
    .cp_size        (cp_size),
    .cp_qpn         (cp_qpn)
  );

  //----------------------------------------------------------------------------
  // Egress, configuration and events
  //----------------------------------------------------------------------------

  logic         cfg_beat_valid;
  logic [511:0] cfg_beat_data;
  logic [6:0]   cfg_beat_bytes;
  logic         cfg_beat_last;
  logic         cfg_beat_ready;

  rob_egress u_egress (
    .clk             (clk_core),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .job_valid       (job_valid),
    .job             (job),
    .job_space       (job_space),
    .write_issued    (write_issued),
    .write_done      (write_done),
    .fifo_rd_en      (fifo_rd_en),
    .fifo_rd_repeat  (fifo_rd_repeat),
    .fifo_rd_release (fifo_rd_release),
    .fifo_rd_data    (fifo_rd_data),
    .fifo_skip_valid (fifo_skip_valid),
    .fifo_skip_beats (fifo_skip_beats),
    .cfg_beat_valid  (cfg_beat_valid),
    .cfg_beat_data   (cfg_beat_data),
    .cfg_beat_bytes  (cfg_beat_bytes),
    .cfg_beat_last   (cfg_beat_last),
    .cfg_beat_ready  (cfg_beat_ready),
    .wcmd_valid_q    (wcmd_valid_q),
    .wcmd_ready      (wcmd_ready),
    .wcmd_addr       (wcmd_addr),
    .wcmd_len        (wcmd_len),
    .wcmd_qpn        (wcmd_qpn),
    .wdat_data       (wdat_data),
    .wdat_keep       (wdat_keep),
    .wdat_last       (wdat_last),
    .wdat_valid_q    (wdat_valid_q),
    .wdat_ready      (wdat_ready)
  );

  rob_config u_config (
    .clk            (clk_core),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .sweep_active   (sweep_active),
    .sweep_addr     (sweep_addr),
    .cfg_beat_valid (cfg_beat_valid),
    .cfg_beat_data  (cfg_beat_data),
    .cfg_beat_bytes (cfg_beat_bytes),
    .cfg_beat_last  (cfg_beat_last),
    .cfg_beat_ready (cfg_beat_ready),
    .cmd_valid      (cmd_valid),
    .cmd            (cmd),
    .cmd_ready      (cmd_ready),
    .cfg_done       (cfg_done)
  );

  rob_events u_events (
    .clk         (clk_core),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .push        (evt_push),
    .word        (evt_word),
    .space       (evt_space),
    .evt_valid_q (evt_valid_q),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data)
  );

  //----------------------------------------------------------------------------
  // Pass-through bus
  //----------------------------------------------------------------------------

  rob_passthru u_passthru (
    .clk      (clk_tx),
    .rst      (tx_reset),
    .in_data  (txp_in_data),
    .in_ctrl  (txp_in_ctrl),
    .out_data (txp_out_data),
    .out_ctrl (txp_out_ctrl)
  );

endmodule
