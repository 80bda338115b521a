diff -ruN a/rtl/hru.sv b/rtl/hru.sv
--- a/rtl/hru.sv	2026-12-26 06:54:01.825483295 +0000
+++ b/rtl/hru.sv	2026-12-26 06:54:19.537535056 +0000
@@ -79,11 +79,13 @@
   logic                   snapshot_load;
   err_t                   snapshot_errors;
   logic [15:0]            snapshot_frames;
+  logic [23:0]            snapshot_recovered;
   logic                   cfg_pending;
   logic                   cfg_loaded;
   logic                   cfg_take;
   err_t                   err_event;
   logic                   frame_done;
+  logic [23:0]            frame_recovered;
 
   logic                   valid_s01;
   logic                   pix_s01;
@@ -171,43 +173,46 @@
   // ---------------------------------------------------------------
 
   hru_apb_regs u_regs (
-    .pclk            (pclk),
-    .prst            (prst),
-    .port_ready      (pclk_ready),
-    .apb_addr        (apb_addr),
-    .apb_sel         (apb_sel),
-    .apb_enable      (apb_enable),
-    .apb_write       (apb_write),
-    .apb_wdata       (apb_wdata),
-    .apb_rdata       (apb_rdata),
-    .apb_ready       (apb_ready),
-    .apb_slverr      (apb_slverr),
-    .regs            (regs),
-    .commit          (commit),
-    .commit_busy     (commit_busy),
-    .snapshot_load   (snapshot_load),
-    .snapshot_errors (snapshot_errors),
-    .snapshot_frames (snapshot_frames)
+    .pclk               (pclk),
+    .prst               (prst),
+    .port_ready         (pclk_ready),
+    .apb_addr           (apb_addr),
+    .apb_sel            (apb_sel),
+    .apb_enable         (apb_enable),
+    .apb_write          (apb_write),
+    .apb_wdata          (apb_wdata),
+    .apb_rdata          (apb_rdata),
+    .apb_ready          (apb_ready),
+    .apb_slverr         (apb_slverr),
+    .regs               (regs),
+    .commit             (commit),
+    .commit_busy        (commit_busy),
+    .snapshot_load      (snapshot_load),
+    .snapshot_errors    (snapshot_errors),
+    .snapshot_frames    (snapshot_frames),
+    .snapshot_recovered (snapshot_recovered)
   );
 
   hru_config_cdc u_config (
-    .pclk            (pclk),
-    .prst            (prst),
-    .pclk_ready      (pclk_ready),
-    .regs            (regs),
-    .commit          (commit),
-    .commit_busy     (commit_busy),
-    .snapshot_load   (snapshot_load),
-    .snapshot_errors (snapshot_errors),
-    .snapshot_frames (snapshot_frames),
-    .clk_free        (clk_free),
-    .rst             (rst),
-    .cfg             (cfg),
-    .cfg_pending     (cfg_pending),
-    .cfg_loaded      (cfg_loaded),
-    .cfg_take        (cfg_take),
-    .err_event       (err_event),
-    .frame_done      (frame_done)
+    .pclk               (pclk),
+    .prst               (prst),
+    .pclk_ready         (pclk_ready),
+    .regs               (regs),
+    .commit             (commit),
+    .commit_busy        (commit_busy),
+    .snapshot_load      (snapshot_load),
+    .snapshot_errors    (snapshot_errors),
+    .snapshot_frames    (snapshot_frames),
+    .snapshot_recovered (snapshot_recovered),
+    .clk_free           (clk_free),
+    .rst                (rst),
+    .cfg                (cfg),
+    .cfg_pending        (cfg_pending),
+    .cfg_loaded         (cfg_loaded),
+    .cfg_take           (cfg_take),
+    .err_event          (err_event),
+    .frame_done         (frame_done),
+    .frame_recovered    (frame_recovered)
   );
 
   // ---------------------------------------------------------------
@@ -268,6 +273,27 @@
   );
 
   // ---------------------------------------------------------------
+  // Recovered pixel count (s01)
+  // ---------------------------------------------------------------
+
+  hru_recover_count #(
+    .LANES (LANES)
+  ) u_recover (
+    .clk_free        (clk_free),
+    .rst             (rst),
+    .adv             (adv[ADV_INPUT]),
+    .pix_s01         (pix_s01),
+    .r_s01           (r_s01),
+    .g_s01           (g_s01),
+    .b_s01           (b_s01),
+    .w_s01           (w_s01),
+    .recover         (cfg.recover),
+    .knee_start      (cfg.knee_start),
+    .frame_done      (frame_done),
+    .frame_recovered (frame_recovered)
+  );
+
+  // ---------------------------------------------------------------
   // Input stage and line store (s02 .. s04)
   // ---------------------------------------------------------------
 
diff -ruN a/rtl/hru_apb_regs.sv b/rtl/hru_apb_regs.sv
--- a/rtl/hru_apb_regs.sv	2026-12-26 06:54:01.825583573 +0000
+++ b/rtl/hru_apb_regs.sv	2026-12-26 06:54:10.981018504 +0000
@@ -25,7 +25,8 @@
   input  logic        commit_busy,
   input  logic        snapshot_load,
   input  err_t        snapshot_errors,
-  input  logic [15:0] snapshot_frames
+  input  logic [15:0] snapshot_frames,
+  input  logic [23:0] snapshot_recovered
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4852_5501;
@@ -55,6 +56,7 @@
   localparam logic [3:0] REG_COMMIT    = 4'd7;
   localparam logic [3:0] REG_STATUS    = 4'd8;
   localparam logic [3:0] REG_FRAMES    = 4'd9;
+  localparam logic [3:0] REG_RECOVERED = 4'd10;
 
   logic [3:0]  index;
   logic        mapped;
@@ -76,6 +78,7 @@
   err_t        status_clear;
   err_t        status_set;
   logic [15:0] frames;
+  logic [23:0] recovered;
 
   assign apb_ready = port_ready;
 
@@ -84,10 +87,10 @@
   // ---------------------------------------------------------------
 
   assign index       = apb_addr[5:2];
-  assign mapped      = (apb_addr[11:6] == 6'd0) & (apb_addr[1:0] == 2'd0) & (index <= REG_FRAMES);
+  assign mapped      = (apb_addr[11:6] == 6'd0) & (apb_addr[1:0] == 2'd0) & (index <= REG_RECOVERED);
   assign width_value = apb_wdata[10:0];
   assign width_bad   = width_value[0] | (width_value == 11'd0) | (width_value > 11'd1024);
-  assign read_only   = (index == REG_ID) | (index == REG_FRAMES);
+  assign read_only   = (index == REG_ID) | (index == REG_FRAMES) | (index == REG_RECOVERED);
 
   assign error_d  = ~mapped | (apb_write & (read_only | ((index == REG_WIDTH) & width_bad)));
   assign commit_d = mapped & apb_write & (index == REG_COMMIT) & apb_wdata[0];
@@ -130,6 +133,9 @@
       REG_FRAMES: begin
         read_value[15:0] = frames;
       end
+      REG_RECOVERED: begin
+        read_value[23:0] = recovered;
+      end
       default: begin
         read_value = '0;
       end
@@ -212,7 +218,7 @@
   end
 
   // ---------------------------------------------------------------
-  // Status and frame count
+  // Status, frame count and recovered count
   // ---------------------------------------------------------------
 
   // A snapshot setting a bit wins over a clear of the same bit.
@@ -221,13 +227,15 @@
 
   always_ff @(posedge pclk) begin
     if (prst) begin
-      status <= '0;
-      frames <= '0;
+      status    <= '0;
+      frames    <= '0;
+      recovered <= '0;
     end
     else begin
       status <= (status & ~status_clear) | status_set;
       if (snapshot_load) begin
-        frames <= snapshot_frames;
+        frames    <= snapshot_frames;
+        recovered <= snapshot_recovered;
       end
     end
   end
diff -ruN a/rtl/hru_config_cdc.sv b/rtl/hru_config_cdc.sv
--- a/rtl/hru_config_cdc.sv	2026-12-26 06:54:01.825670873 +0000
+++ b/rtl/hru_config_cdc.sv	2026-12-26 06:54:16.687928175 +0000
@@ -15,6 +15,7 @@
   output logic        snapshot_load,
   output err_t        snapshot_errors,
   output logic [15:0] snapshot_frames,
+  output logic [23:0] snapshot_recovered,
 
   // clk side
   input  logic        clk_free,
@@ -24,7 +25,8 @@
   output logic        cfg_loaded,
   input  logic        cfg_take,
   input  err_t        err_event,
-  input  logic        frame_done
+  input  logic        frame_done,
+  input  logic [23:0] frame_recovered
 );
 
   localparam cfg_t CFG_DEFAULT = '{
@@ -63,6 +65,7 @@
   logic [15:0] frame_count;
   err_t        snap_errors;
   logic [15:0] snap_frames;
+  logic [23:0] snap_recovered;
 
   // ---------------------------------------------------------------
   // Synchronizers
@@ -221,8 +224,9 @@
   // pclk side may still be copying it under an old request.
   always_ff @(posedge clk_free) begin
     if (snap_start) begin
-      snap_errors <= errors_acc;
-      snap_frames <= frame_count;
+      snap_errors    <= errors_acc;
+      snap_frames    <= frame_count;
+      snap_recovered <= frame_recovered;
     end
   end
 
@@ -230,9 +234,10 @@
   // Status snapshot, pclk side
   // ---------------------------------------------------------------
 
-  assign snapshot_load   = sreq_sync & ~sack & ~prst;
-  assign snapshot_errors = snap_errors;
-  assign snapshot_frames = snap_frames;
+  assign snapshot_load      = sreq_sync & ~sack & ~prst;
+  assign snapshot_errors    = snap_errors;
+  assign snapshot_frames    = snap_frames;
+  assign snapshot_recovered = snap_recovered;
 
   always_ff @(posedge pclk) begin
     if (prst) begin
diff -ruN a/rtl/hru_recover_count.sv b/rtl/hru_recover_count.sv
--- a/rtl/hru_recover_count.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/hru_recover_count.sv	2026-12-26 07:48:45.731251603 +0000
@@ -0,0 +1,112 @@
+// ---------------------------------------------------------------
+// hru_recover_count.sv    Count of pixels in recover mode
+// ---------------------------------------------------------------
+
+module hru_recover_count #(
+  parameter int LANES = 2
+) (
+  input  logic                clk_free,
+  input  logic                rst,
+  input  logic                adv,
+  input  logic                pix_s01,
+  input  logic [12*LANES-1:0] r_s01,
+  input  logic [12*LANES-1:0] g_s01,
+  input  logic [12*LANES-1:0] b_s01,
+  input  logic [12*LANES-1:0] w_s01,
+  input  logic                recover,
+  input  logic [11:0]         knee_start,
+  input  logic                frame_done,
+  output logic [23:0]         frame_recovered
+);
+
+  logic [LANES-1:0] over_d;
+  logic [LANES-1:0] over;
+  logic             taken;
+  logic [1:0]       hits;
+  logic [12:0]      low_sum;
+  logic [11:0]      low;
+  logic             carry;
+  logic [11:0]      high;
+  logic             saturated;
+
+  // ---------------------------------------------------------------
+  // Mode select of each pixel leaving s01
+  // ---------------------------------------------------------------
+
+  // The mode select is formed again from the raw values, which the line
+  // store keeps unchanged, as each real pixel leaves s01. The compares are
+  // registered apart from the pixel flag, because the shadow settings lie
+  // far from the s01 registers.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_over
+    assign over_d[lane] = (r_s01[12*lane +: 12] >= knee_start) |
+                          (g_s01[12*lane +: 12] >= knee_start) |
+                          (b_s01[12*lane +: 12] >= knee_start) |
+                          (w_s01[12*lane +: 12] >= knee_start);
+  end
+
+  always_ff @(posedge clk_free) begin
+    if (rst) begin
+      over  <= '0;
+      taken <= 1'b0;
+    end
+    else begin
+      over  <= over_d;
+      taken <= adv & pix_s01 & recover;
+    end
+  end
+
+  always_comb begin
+    hits = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      hits = hits + 2'(taken & over[lane]);
+    end
+  end
+
+  // ---------------------------------------------------------------
+  // Running count
+  // ---------------------------------------------------------------
+
+  // The count is split in two halves with the carry registered between
+  // them, and saturation is kept as a flag until the frame ends. The last
+  // pixel of a frame leaves s01 at least seven edges before frame_done,
+  // so the carry and the flag have settled by then, and no hit is in
+  // flight when the count restarts.
+  assign low_sum = {1'b0, low} + 13'(hits);
+
+  always_ff @(posedge clk_free) begin
+    if (rst | frame_done) begin
+      low       <= '0;
+      carry     <= 1'b0;
+      high      <= '0;
+      saturated <= 1'b0;
+    end
+    else begin
+      low   <= low_sum[11:0];
+      carry <= low_sum[12];
+      high  <= high + 12'(carry);
+      if (carry & (&high)) begin
+        saturated <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk_free) begin
+    if (rst) begin
+      frame_recovered <= '0;
+    end
+    else if (frame_done) begin
+      frame_recovered <= saturated ? 24'hFF_FFFF : {high, low};
+    end
+  end
+
+`ifndef SYNTHESIS
+  // A frame ends only with the count settled.
+  always_ff @(posedge clk_free) begin
+    if (~rst & frame_done) begin
+      assert ((hits == '0) & ~carry & ~taken)
+        else $error("recover count: frame_done with a count in flight");
+    end
+  end
+`endif
+
+endmodule
