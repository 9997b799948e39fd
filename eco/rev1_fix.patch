diff --git a/rtl/rcp.sv b/rtl/rcp.sv
index 8d7f8c1..5dfd8f8 100644
--- a/rtl/rcp.sv
+++ b/rtl/rcp.sv
@@ -63,9 +63,15 @@ module rcp #(
     .rst_sync_n (core_rst_n)
   );
 
+  // A core reset also holds the receiver half in reset, so that rx_ready
+  // falls as it is asserted and no beat is taken that the core would drop.
+  logic rx_reset_in_n;
+
+  assign rx_reset_in_n = rst_rx_n & rst_core_n;
+
   rcp_reset_sync u_rst_rx (
     .clk        (clk_rx),
-    .rst_n      (rst_rx_n),
+    .rst_n      (rx_reset_in_n),
     .test_mode  (test_mode),
     .rst_sync_n (rx_rst_n)
   );
diff --git a/rtl/rcp_report.sv b/rtl/rcp_report.sv
index 1442caa..748d201 100644
--- a/rtl/rcp_report.sv
+++ b/rtl/rcp_report.sv
@@ -103,7 +103,7 @@ module rcp_report (
   // --------------------------------------------------------------------------
 
   assign header_beat = {2'b11, frame_number, det_count, det_overflow, live_tracks,
-                        dropped_frame, doppler_cycles, 13'd0};
+                        dropped_frame, doppler_cycles, readback, 11'd0};
   assign track_beat  = {trk_state, trk_index, trk_range, trk_rate, trk_angle,
                         trk_arate, trk_doppler, trk_hits, trk_misses};
 
diff --git a/rtl/rcp_ring.sv b/rtl/rcp_ring.sv
index 8a32dff..7211d67 100644
--- a/rtl/rcp_ring.sv
+++ b/rtl/rcp_ring.sv
@@ -168,18 +168,23 @@ module rcp_ring (
     end
   end
 
-  // Packet fields and status
+  // Header, shifted in only while a packet passes
+  // It has no reset, like the data field, because the core may be taking
+  // the address and write flag while rst_ring_n is asserted. Neither is read
+  // before a packet has shifted in a full header.
+  always_ff @(posedge clk_ring) begin
+    if (active & (position <= 6'd13)) begin
+      header <= {header[11:0], ring_in};
+    end
+  end
+
+  // Packet status
   always_ff @(posedge clk_ring or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
-      header        <= 13'd0;
       addressed     <= 1'b0;
       access_ok     <= 1'b0;
       answer_loaded <= 1'b0;
     end else if (active) begin
-      if (position <= 6'd13) begin
-        header <= {header[11:0], ring_in};
-      end
-
       if (position == 6'd14) begin
         addressed     <= header_match;
         access_ok     <= handshake_running;
