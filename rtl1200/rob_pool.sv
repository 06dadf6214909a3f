//------------------------------------------------------------------------------
// rob_pool.sv
// Staging pool occupancy and limit registers
//------------------------------------------------------------------------------

module rob_pool
  import rob_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // drop query, Classify cycle
  input  logic [8:0]  query_staged,
  output logic        drop,

  // occupancy changes
  input  logic        stage,
  input  logic        adjust,
  input  logic [8:0]  adjust_old,
  input  logic [8:0]  adjust_new,
  input  logic        release_valid,
  input  logic [8:0]  release_count,

  // limit registers
  input  logic        limit_write,
  input  logic [1:0]  limit_index,
  input  logic [15:0] limit_wdata,
  output logic [15:0] limit_rdata
);

  logic [15:0] occupancy;
  logic [15:0] pool_size;
  logic [15:0] high_water;
  logic [15:0] share;
  logic        hard_share;

  //----------------------------------------------------------------------------
  // Drop rule
  //----------------------------------------------------------------------------

  // The occupancy compares start from registers and settle during the
  // macro access, so only the share compare follows the context word.
  // HARD_SHARE joins the occupancy side, so the late share compare meets
  // no new gate.
  logic full;
  logic crowded;
  logic over_share;

  assign full       = occupancy >= pool_size;
  assign crowded    = occupancy >= high_water;
  assign over_share = {7'd0, query_staged} >= share;
  assign drop       = full | ((crowded | hard_share) & over_share);

  //----------------------------------------------------------------------------
  // Occupancy
  //----------------------------------------------------------------------------

  // The release comes from the cp_ready pin and the adjustment from the
  // context read, so both are registered first. Slots return one cycle
  // after the copy command handshake, and a context write moves the count
  // at r+3, before any header can be classified behind it. The difference
  // of the staged counts is taken modulo 2^16, so that a later release of
  // the same slots balances it.
  logic        release_valid_q;
  logic [8:0]  release_count_q;
  logic [15:0] adjust_delta_q;
  logic [15:0] release_delta;
  logic [15:0] next_occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid_q <= 1'b0;
      adjust_delta_q  <= 16'd0;
    end
    else begin
      release_valid_q <= release_valid;
      adjust_delta_q  <= adjust ? (16'(adjust_new) - 16'(adjust_old)) : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid)
      release_count_q <= release_count;
  end

  assign release_delta  = release_valid_q ? 16'(release_count_q) : 16'd0;
  assign next_occupancy = occupancy + 16'(stage) + adjust_delta_q - release_delta;

  always_ff @(posedge clk) begin
    if (rst)
      occupancy <= 16'd0;
    else
      occupancy <= next_occupancy;
  end

  //----------------------------------------------------------------------------
  // Limit registers
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_size  <= POOL_SIZE_RESET;
      high_water <= HIGH_WATER_RESET;
      share      <= SHARE_RESET;
      hard_share <= 1'b0;
    end
    else if (limit_write) begin
      case (limit_index)
        2'd0:    pool_size  <= limit_wdata;
        2'd1:    high_water <= limit_wdata;
        2'd2:    share      <= limit_wdata;
        2'd3:    hard_share <= limit_wdata[0];
      endcase
    end
  end

  always_comb begin
    case (limit_index)
      2'd0:    limit_rdata = pool_size;
      2'd1:    limit_rdata = high_water;
      2'd2:    limit_rdata = share;
      2'd3:    limit_rdata = {15'd0, hard_share};
    endcase
  end

endmodule
