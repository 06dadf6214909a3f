Release 1.4: hard share
=======================

The functional change of release 1.4, made in metal through the spare cells
of the updated-kit layout. It applies to the units in rtl/, and make builds
the changed design from it under build/metal_eco/rtl.

Reason: the share of a QP is enforced only above HIGH_WATER, so a dozen lossy
QPs, each staging most of its 256-packet window, can fill the pool to the
high-water mark between them and push every other QP into the crowded regime.

Change (specification, sections "Staging pool" and "Configuration commands";
interface specification, "Limit registers"):
- limit register 3, POOL_MODE: bit 0 HARD_SHARE, reset 0; bits 15:1 read zero
  and ignore writes;
- LIM_WRITE and LIM_READ accept index 3; index 4 and above stay bad commands;
- with HARD_SHARE set, an out-of-order packet whose QP has SHARE or more packets
  staged is refused with NAK_POOL at any occupancy. HARD_SHARE joins the
  occupancy side of the drop rule, which starts from registers, so the share
  compare, which follows the context read, meets no new gate;
- the assertion that no limit write names index 3 goes, since index 3 is now
  a register.

With HARD_SHARE clear, the block behaves as release 1.3.

--- a/rtl/rob_pkg.sv
+++ b/rtl/rob_pkg.sv
@@ -113,6 +113,7 @@
   localparam logic [7:0] LIMIT_POOL_SIZE  = 8'd0;
   localparam logic [7:0] LIMIT_HIGH_WATER = 8'd1;
   localparam logic [7:0] LIMIT_SHARE      = 8'd2;
+  localparam logic [7:0] LIMIT_POOL_MODE  = 8'd3;
 
   localparam logic [15:0] POOL_SIZE_RESET  = 16'd4096;
   localparam logic [15:0] HIGH_WATER_RESET = 16'd3072;
--- a/rtl/rob_classifier.sv
+++ b/rtl/rob_classifier.sv
@@ -247,8 +247,8 @@
       OP_CTX_READ:  command_kind = KIND_CTX_READ;
       OP_BMP_WRITE: if (cmd.index <= 8'd1) command_kind = KIND_BMP_WRITE;
       OP_BMP_READ:  if (cmd.index <= 8'd1) command_kind = KIND_BMP_READ;
-      OP_LIM_WRITE: if (cmd.index <= LIMIT_SHARE) command_kind = KIND_LIM_WRITE;
-      OP_LIM_READ:  if (cmd.index <= LIMIT_SHARE) command_kind = KIND_LIM_READ;
+      OP_LIM_WRITE: if (cmd.index <= LIMIT_POOL_MODE) command_kind = KIND_LIM_WRITE;
+      OP_LIM_READ:  if (cmd.index <= LIMIT_POOL_MODE) command_kind = KIND_LIM_READ;
       default:      command_kind = KIND_BAD;
     endcase
   end
--- a/rtl/rob_pool.sv
+++ b/rtl/rob_pool.sv
@@ -33,6 +33,7 @@
   logic [15:0] pool_size;
   logic [15:0] high_water;
   logic [15:0] share;
+  logic        hard_share;
 
   //----------------------------------------------------------------------------
   // Drop rule
@@ -40,6 +41,8 @@
 
   // The occupancy compares start from registers and settle during the
   // macro access, so only the share compare follows the context word.
+  // HARD_SHARE joins the occupancy side, so the late share compare meets
+  // no new gate.
   logic full;
   logic crowded;
   logic over_share;
@@ -47,7 +50,7 @@
   assign full       = occupancy >= pool_size;
   assign crowded    = occupancy >= high_water;
   assign over_share = {7'd0, query_staged} >= share;
-  assign drop       = full | (crowded & over_share);
+  assign drop       = full | ((crowded | hard_share) & over_share);
 
   //----------------------------------------------------------------------------
   // Occupancy
@@ -100,13 +103,14 @@
       pool_size  <= POOL_SIZE_RESET;
       high_water <= HIGH_WATER_RESET;
       share      <= SHARE_RESET;
+      hard_share <= 1'b0;
     end
     else if (limit_write) begin
       case (limit_index)
         2'd0:    pool_size  <= limit_wdata;
         2'd1:    high_water <= limit_wdata;
         2'd2:    share      <= limit_wdata;
-        default: ;
+        2'd3:    hard_share <= limit_wdata[0];
       endcase
     end
   end
@@ -116,18 +120,8 @@
       2'd0:    limit_rdata = pool_size;
       2'd1:    limit_rdata = high_water;
       2'd2:    limit_rdata = share;
-      default: limit_rdata = 16'd0;
+      2'd3:    limit_rdata = {15'd0, hard_share};
     endcase
   end
 
-  //----------------------------------------------------------------------------
-  // Assertions
-  //----------------------------------------------------------------------------
-
-  always_ff @(posedge clk) begin
-    if (!rst) begin
-      limit_index_in_range: assert (!limit_write || limit_index != 2'd3);
-    end
-  end
-
 endmodule
