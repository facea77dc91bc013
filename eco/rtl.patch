iboc_spi: refuse SPI frames while the register file is in reset

--- a/rtl/iboc_core.v
+++ b/rtl/iboc_core.v
@@ -165,6 +165,7 @@
         .sck         (spi_sck_muxed),
         .sck_rst_n   (spi_rst_n),
         .frame_rst_n (frame_rst_n),
+        .spi_csn     (spi_csn),
         .spi_mosi    (spi_mosi),
         .spi_miso    (spi_miso),
         .reg_write   (reg_write),
--- a/rtl/iboc_spi.v
+++ b/rtl/iboc_spi.v
@@ -8,6 +8,7 @@
     input         sck,
     input         sck_rst_n,
     input         frame_rst_n,
+    input         spi_csn,
     input         spi_mosi,
     output        spi_miso,
     output        reg_write,
@@ -20,6 +21,7 @@
     reg  [5:0]  bit_count;
     reg  [14:0] shift_in;
     reg         read_frame;
+    reg         frame_ready;
     reg  [15:0] shift_out;
     reg         miso_q;
 
@@ -29,8 +31,11 @@
     reg  [6:0]  hold_addr;
     reg  [15:0] hold_data;
     wire        read_answered;
+    wire        spi_ready_sync;
 
     // handshake, clk_core domain
+    wire        spi_csn_sync;
+    reg         spi_ready;
     wire        read_toggle_sync;
     wire        write_toggle_sync;
     reg         read_seen;
@@ -45,11 +50,13 @@
     wire        read_request;
     wire        write_request;
 
+    wire        ready_edge;
     wire        header_edge;
     wire        last_edge;
     wire [7:0]  header;
 
-    // rising-edge numbers 8 and 32 of the frame
+    // rising-edge numbers 3, 8 and 32 of the frame
+    assign ready_edge = (bit_count == 6'd2);
     assign header_edge = (bit_count == 6'd7);
     assign last_edge = (bit_count == 6'd31);
     assign header = {shift_in[6:0], spi_mosi};
@@ -71,6 +78,17 @@
         end
     end
 
+    // The readiness sampled at rising edge 1 is taken once, at edge 3, and
+    // held to the end of the frame, so a frame that meets spi_ready rising
+    // is served or refused whole.
+    always @(posedge sck or negedge frame_rst_n) begin
+        if (!frame_rst_n) begin
+            frame_ready <= 1'b0;
+        end else if (ready_edge) begin
+            frame_ready <= spi_ready_sync;
+        end
+    end
+
     // These flops sit outside the frame reset, so a write whose 32nd edge
     // has passed survives spi_csn rising at once.
     always @(posedge sck or negedge sck_rst_n) begin
@@ -80,11 +98,11 @@
             hold_addr <= 7'd0;
             hold_data <= 16'd0;
         end else begin
-            if (header_edge) begin
+            if (header_edge & frame_ready) begin
                 hold_addr <= header[6:0];
                 read_toggle <= read_toggle ^ header[7];
             end
-            if (last_edge & ~read_frame) begin
+            if (last_edge & ~read_frame & frame_ready) begin
                 hold_data <= {shift_in, spi_mosi};
                 write_toggle <= ~write_toggle;
             end
@@ -101,12 +119,20 @@
 
     assign read_answered = (read_ack_sync == read_toggle);
 
+    // readiness into spi_sck
+    iboc_sync u_sync_ready (
+        .clk   (sck),
+        .rst_n (sck_rst_n),
+        .d     (spi_ready),
+        .q     (spi_ready_sync)
+    );
+
     // Read data is loaded at rising edge 16 and shifted at later rising
     // edges, with zeros in every other bit.
     always @(posedge sck or negedge frame_rst_n) begin
         if (!frame_rst_n) begin
             shift_out <= 16'd0;
-        end else if ((bit_count == 6'd15) & read_frame & read_answered) begin
+        end else if ((bit_count == 6'd15) & read_frame & read_answered & frame_ready) begin
             shift_out <= core_rdata;
         end else begin
             shift_out <= {shift_out[14:0], 1'b0};
@@ -167,6 +193,25 @@
         end
     end
 
+    // spi_csn into clk_core
+    iboc_sync u_sync_csn (
+        .clk   (clk),
+        .rst_n (rst_n),
+        .d     (spi_csn),
+        .q     (spi_csn_sync)
+    );
+
+    // Readiness waits until spi_csn is seen high after the register file
+    // leaves reset, so the rest of a frame cut by rst_n is refused whole
+    // instead of being taken as a new frame from its next edge.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            spi_ready <= 1'b0;
+        end else if (spi_csn_sync) begin
+            spi_ready <= 1'b1;
+        end
+    end
+
     // read snapshot
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
