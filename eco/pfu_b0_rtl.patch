# ============================================================================
# pfu_b0_rtl.patch : B0 RTL, far-center instance, LIST_FULL, first-beat tlast
# ============================================================================

--- a/rtl/lane_nearest.sv
+++ b/rtl/lane_nearest.sv
@@ -20,7 +20,8 @@
   input  logic [NUM_DU*32-1:0]  distance,
   output logic                  done,
   output logic [INFO_WIDTH-1:0] info_out,
-  output logic [4:0]            nearest_rank
+  output logic [4:0]            nearest_rank,
+  output logic                  nearest_far
 );
 
   // An entry is {distance[31:0], rank[4:0]}. The upper entry has the higher
@@ -122,4 +123,8 @@
 
   assign nearest_rank = running[4:0];
 
+  // More than 64 pixels away. The compare sits here so that the
+  // running-minimum flops keep their A0 names for the metal-only change.
+  assign nearest_far = running[36:5] > 32'd4096;
+
 endmodule
--- a/rtl/lane_result.sv
+++ b/rtl/lane_result.sv
@@ -11,6 +11,7 @@
   input  logic [2:0] column,
   input  logic       pixel_last,
   input  logic [4:0] nearest_rank,
+  input  logic       nearest_far,
   output logic       res_valid,
   output logic [4:0] res_class,
   output logic [5:0] res_instance,
@@ -31,7 +32,7 @@
       res_valid <= load;
       if (load) begin
         res_class    <= class_index;
-        res_instance <= vote ? {1'b0, nearest_rank} + 6'd1 : 6'd0;
+        res_instance <= (vote && !nearest_far) ? {1'b0, nearest_rank} + 6'd1 : 6'd0;
         res_vote     <= vote;
         res_column   <= column;
         res_last     <= pixel_last;
--- a/rtl/pfu_lane.sv
+++ b/rtl/pfu_lane.sv
@@ -305,6 +305,7 @@
   logic                  nearest_done;
   logic [INFO_WIDTH-1:0] nearest_info;
   logic [4:0]            nearest_rank;
+  logic                  nearest_far;
 
   lane_nearest #(
     .NUM_DU     (NUM_DU),
@@ -320,7 +321,8 @@
     .distance     (distance),
     .done         (nearest_done),
     .info_out     (nearest_info),
-    .nearest_rank (nearest_rank)
+    .nearest_rank (nearest_rank),
+    .nearest_far  (nearest_far)
   );
 
   lane_result u_result (
@@ -332,6 +334,7 @@
     .vote         (nearest_info[8]),
     .pixel_last   (nearest_info[9]),
     .nearest_rank (nearest_rank),
+    .nearest_far  (nearest_far),
     .res_valid    (res_valid),
     .res_class    (res_class),
     .res_instance (res_instance),
--- a/rtl/pfu_top.sv
+++ b/rtl/pfu_top.sv
@@ -76,6 +76,8 @@
   logic             set_pix_framing;
   logic             set_camera;
   logic             frame_done;
+  logic             list_load;
+  logic [5:0]       list_count;
   logic [7:0]       threshold;
   logic [18:0]      thing_mask;
   logic [7:0][11:0] size_width;
@@ -112,6 +114,8 @@
     .set_pix_framing   (set_pix_framing),
     .set_camera        (set_camera),
     .frame_done        (frame_done),
+    .list_load         (list_load),
+    .list_count        (list_count),
     .threshold         (threshold),
     .thing_mask        (thing_mask),
     .size_width        (size_width),
@@ -236,8 +240,6 @@
   logic [11:0]       center_list_height;
   logic [3:0][703:0] list_coord;
   logic [3:0]        list_done;
-  logic              list_load;
-  logic [5:0]        list_count;
   logic [18:0]       list_mask;
   logic [1:0]        bank_clear;
   logic              load_bank;
--- a/rtl/top_ingress.sv
+++ b/rtl/top_ingress.sv
@@ -136,6 +136,11 @@
           pixel_state_next = PIXEL_IDLE;
       end
     endcase
+
+    // A claimed frame's first beat is checked in the claim cycle, since its
+    // tlast is held in first_last. W is at least 8, so tlast there is wrong.
+    if (pixel_state == PIXEL_CLAIM && first_matched && first_last)
+      set_pix_framing = 1'b1;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -18,6 +18,8 @@
   input  logic             set_pix_framing,
   input  logic             set_camera,
   input  logic             frame_done,
+  input  logic             list_load,
+  input  logic [5:0]       list_count,
 
   output logic [7:0]       threshold,
   output logic [18:0]      thing_mask,
@@ -92,6 +94,7 @@
   logic [7:0]  write_size;
   logic        read_status;
   logic [2:0]  status;
+  logic        list_full;
   logic [31:0] frame_count;
   logic [11:0] clamped_width;
   logic [11:0] clamped_height;
@@ -135,6 +138,14 @@
       status <= (read_status ? 3'd0 : status) | {set_camera, set_pix_framing, set_hm_framing};
   end
 
+  // List full, same rule
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      list_full <= 1'b0;
+    else
+      list_full <= (read_status ? 1'b0 : list_full) | (list_load && list_count == 6'd32);
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       frame_count <= 32'd0;
@@ -196,12 +207,12 @@
 
   logic [31:0] read_value;
 
-  // STATUS bit 7 is held for the B0 list-full flag. It shares read-data bit 7
-  // with THRESHOLD and FRAME_COUNT, which keeps that path built in A0.
+  // LIST_FULL shares read-data bit 7 with THRESHOLD and FRAME_COUNT, so the
+  // metal-only change needs no new read path.
   always_comb begin
     case (access_address)
       ADDRESS_ID:          read_value = ID_VALUE;
-      ADDRESS_STATUS:      read_value = {24'd0, 1'b0, 4'd0, status};
+      ADDRESS_STATUS:      read_value = {24'd0, list_full, 4'd0, status};
       ADDRESS_FRAME_COUNT: read_value = frame_count;
       ADDRESS_THRESHOLD:   read_value = {24'd0, threshold};
       ADDRESS_THING_MASK:  read_value = {13'd0, thing_mask};
