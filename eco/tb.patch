iboc_tb: SPI frames refused until the port is ready after rst_n

--- a/tb/iboc_tb.sv
+++ b/tb/iboc_tb.sv
@@ -673,6 +673,23 @@
     return spi_pushed != spi_done;
   endfunction
 
+  // After rst_n the port serves frames from the 5th clk_core edge, and only
+  // if spi_csn was high at edges 3 and 4, so the host keeps spi_csn high
+  // until the 5th edge has passed.
+  localparam int SPI_READY_EDGE = 5;
+
+  int core_edges_after_reset = 0;
+
+  always @(posedge clk_core or negedge rst_n)
+    if (!rst_n)
+      core_edges_after_reset = 0;
+    else if (core_edges_after_reset < SPI_READY_EDGE)
+      core_edges_after_reset++;
+
+  task automatic wait_spi_ready();
+    wait (rst_n === 1'b1 && core_edges_after_reset >= SPI_READY_EDGE);
+  endtask
+
   initial begin : spi_master
     logic [39:0] operation;
     logic [15:0] mask;
@@ -685,6 +702,7 @@
       mask      = spi_mask.pop_front();
       line      = spi_line.pop_front();
       frame     = {operation[39:36] == KIND_READ, operation[22:16], 8'h00, operation[15:0]};
+      wait_spi_ready();
       spi_frame(frame, 32, received);
       if (received[31:16] != 16'h0000)
         fail($sformatf("stim.hex word %0d: spi_miso %04h outside the data field, expected 0",
@@ -886,16 +904,79 @@
   endtask
 
   // ==========================================================================
-  // SPI frames before clk_core runs
+  // SPI frames around resets
   // ==========================================================================
 
-  // clk_core off after the early write
+  // clk_core off after the refused frames
   localparam real STOPPED_TIME = 2000.0;
 
-  // rst_n rises while clk_core is stopped. spi_csn releases the SPI frame
-  // logic at once, but the register file and the clk_core half of the
-  // handshake leave reset only at the second clk_core edge, so a frame sent
-  // now waits in the spi_sck half until the clock starts.
+  // The early frames take about 440 us at any clk_core period.
+  localparam real EARLY_FRAMES_NS = 600.0e3;
+
+  // the specification's minimum rst_n pulse
+  localparam real RESET_MINIMUM = 200.0;
+
+  // CONTROL with REPORT_EN kept and one soft reset bit
+  localparam logic [15:0] CONTROL_CORE_RESET = 16'h0101;
+  localparam logic [15:0] CONTROL_FE_RESET   = 16'h0201;
+
+  // A soft reset write lands within 8 clk_core cycles of its 32nd edge and
+  // its pulse lasts 16, so the pulse ends at one of edges 17 to 24 after
+  // that edge and the clk_core synchronizers let go 2 edges later. fe_clk
+  // runs on while clk_core is stopped, so the front-end logic leaves reset
+  // in the stopped cycle that follows the pulse.
+  localparam int SOFT_FIRST_EDGE = 17;
+  localparam int SOFT_LAST_EDGE  = 26;
+
+  // Stopped 8 edges after the write, the pulse has at least 9 edges to run,
+  // one more than a write needs to land.
+  localparam int SOFT_WRITE_EDGES = 8;
+
+  // test values, within the seven bits that IRQ_MASK stores
+  localparam logic [15:0] MASK_CUT   = 16'h0033;
+  localparam logic [15:0] MASK_REST  = 16'h0055;
+  localparam logic [15:0] MASK_AFTER = 16'h0046;
+  localparam logic [15:0] MASK_BASE  = 16'h0011;
+
+  localparam logic [31:0] ID_ANSWER = {16'h0000, 16'h1b0c};
+
+  // rst_n cuts before edge 3, between edges 3 and 8, between 8 and 32 and
+  // after 32, then spi_csn cuts before edge 3, before 8 and between 8 and 32
+  localparam int RESET_CUTS [0:3] = '{2, 5, 20, 32};
+  localparam int CSN_CUTS   [0:2] = '{2, 7, 20};
+
+  function automatic logic [31:0] read_frame(input logic [6:0] address);
+    return {1'b1, address, 8'h00, 16'h0000};
+  endfunction
+
+  function automatic logic [31:0] write_frame(input logic [6:0] address, input logic [15:0] data);
+    return {1'b0, address, 8'h00, data};
+  endfunction
+
+  // Mode 0 as in spi_frame, for any bit pattern of up to 128 edges. Bit
+  // edges - 1 goes first, and received holds spi_miso in the same order.
+  task automatic spi_bits(input logic [127:0] bits, input int edges, output logic [127:0] received);
+    received = '0;
+    spi_csn  = 1'b0;
+    spi_mosi = bits[edges - 1];
+    #(SPI_HALF);
+    for (int edge_index = 0; edge_index < edges; edge_index++) begin
+      received[edges - 1 - edge_index] = spi_miso;
+      spi_sck = 1'b1;
+      #(SPI_HALF);
+      spi_sck = 1'b0;
+      #(SPI_MOSI_DELAY);
+      spi_mosi = (edge_index < edges - 1) ? bits[edges - 2 - edge_index] : 1'b0;
+      #(SPI_HALF - SPI_MOSI_DELAY);
+    end
+    spi_mosi = 1'b0;
+    spi_csn  = 1'b1;
+    #(spi_gap);
+  endtask
+
+  // rst_n rises while clk_core is stopped. The register file and the
+  // clk_core end of the handshake stay in reset until the second clk_core
+  // edge, so every frame sent now must be refused.
   task automatic reset_with_core_stopped();
     core_running = 1'b0;
     rst_n = 1'b0;
@@ -907,35 +988,301 @@
 
   task automatic early_read(input logic [6:0] address, input logic [15:0] expected, input string step);
     logic [31:0] received;
-    spi_frame({1'b1, address, 8'h00, 16'h0000}, 32, received);
+    spi_frame(read_frame(address), 32, received);
     $display("%0.3f ns: spiearly, %s: read of %02h gives %08h", $realtime, step, address, received);
     if (received !== {16'h0000, expected})
       fail($sformatf("spiearly, %s: read of %02h gives %08h, expected %08h",
                      step, address, received, {16'h0000, expected}));
   endtask
 
-  // A read with clk_core stopped has no register behind it and returns 0.
-  // One write is held and takes effect once clk_core runs. The two run
-  // after separate resets, because a later frame replaces the held address.
-  task automatic check_early_frames();
-    $display("spiearly: a read of ID after rst_n rises with clk_core stopped");
-    reset_with_core_stopped();
-    early_read(ADDRESS_ID, 16'h0000, "clk_core stopped");
-    core_running = 1'b1;
-    #(spi_gap);
-    early_read(ADDRESS_ID, 16'h1b0c, "clk_core running");
+  task automatic early_write(input logic [6:0] address, input logic [15:0] data, input string step);
+    write_register(address, data, 32);
+    $display("%0.3f ns: spiearly, %s: write of %04h to %02h sent", $realtime, step, data, address);
+  endtask
+
+  // rst_n rises half a clk_core period after an edge with spi_csn high, and
+  // clk_core stops after the edge before the given one. A frame follows, and
+  // the clock restarts so that the given edge comes half a period after the
+  // frame's edge 1, or half a period before it. Only with the 5th edge is
+  // spi_csn still high at edges 3 and 4, where readiness looks for it.
+  task automatic frame_after_reset(input int core_edge, input bit core_first, input bit write,
+                                   input logic [15:0] expected);
+    real   lead;
+    string side = "before";
+    string outcome = "refused";
+    string step;
+    if (core_first)
+      side = "after";
+    if (expected != 16'h0000)
+      outcome = "served";
+    step = $sformatf("rst_n, edge 1 %0.3f ns %s clk_core edge %0d after rst_n, %s",
+                     core_period / 2.0, side, core_edge, outcome);
+
+    rst_n = 1'b0;
+    last_reset_edge = $realtime;
+    #(RESET_LENGTH);
+    @(posedge clk_core);
+    #(core_period / 2.0);
+    rst_n = 1'b1;
+    last_reset_edge = $realtime;
+    repeat (core_edge - 1)
+      @(posedge clk_core);
+    core_running = 1'b0;
+    #(core_period);
+
+    // The clock starts core_low ahead of its next rising edge.
+    lead = core_first ? core_period : 0.0;
+    fork
+      begin
+        #(SPI_HALF - lead);
+        core_running = 1'b1;
+      end
+    join_none
+    if (write) begin
+      early_write(ADDRESS_IRQ_MASK, MASK_CUT, step);
+      early_read(ADDRESS_ID, 16'h1b0c, $sformatf("first frame after the write, %s", step));
+      early_read(ADDRESS_IRQ_MASK, 16'h0000, $sformatf("IRQ_MASK after the write, %s", step));
+    end else begin
+      early_read(ADDRESS_ID, expected, step);
+    end
+  endtask
+
+  // A port that takes the rest of a frame cut by rst_n as a new frame
+  // would serve it shifted. The host therefore clocks 32 edges after the
+  // release, and their bits form a complete frame of their own.
+  function automatic logic [127:0] cut_bits(input logic [31:0] first, input logic [31:0] rest, input int edges);
+    logic [127:0] bits;
+    bits = {first, 96'h0} >> (128 - edges);
+    bits[31:0] = rest;
+    return bits;
+  endfunction
+
+  // spi_miso must be 0 from the edge after the cut, and a read must give
+  // the leading bits of ID up to the cut.
+  task automatic check_cut_miso(input logic [127:0] received, input int edges, input int cut_edge,
+                                input bit read, input string step);
+    logic [127:0] after_cut;
+    logic [127:0] before_cut;
+    after_cut  = received & ((128'h1 << (edges - cut_edge)) - 128'h1);
+    before_cut = received >> (edges - cut_edge);
+    $display("%0.3f ns: spiearly, %s: spi_miso %0h", $realtime, step, received);
+    if (after_cut !== 128'h0)
+      fail($sformatf("spiearly, %s: spi_miso %0h from edge %0d on (last edge in bit 0), expected 0",
+                     step, after_cut, cut_edge + 1));
+    else if (read && cut_edge > 0 && before_cut !== 128'(ID_ANSWER >> (32 - cut_edge)))
+      fail($sformatf("spiearly, %s: spi_miso %0h up to the cut, expected %0h",
+                     step, before_cut, ID_ANSWER >> (32 - cut_edge)));
+  endtask
+
+  // rst_n falls 30 ns after the given rising edge and releases 70 ns ahead
+  // of the third edge after it, so two edges fall in the reset. A write
+  // whose 32nd edge came before rst_n fell may land, but rst_n clears
+  // IRQ_MASK after it, so IRQ_MASK must read 0 after every cut.
+  localparam real CUT_DELAY = 30.0;
+
+  task automatic frame_cut_by_reset(input int cut_edge, input bit write);
+    int           edges;
+    logic [127:0] received;
+    string        kind = "read";
+    string        step;
+    edges = cut_edge + 34;
+    if (write)
+      kind = "write";
+    step = $sformatf("rst_n for %0.0f ns from %0.0f ns after edge %0d of a %0d-edge %s",
+                     RESET_MINIMUM, CUT_DELAY, cut_edge, edges, kind);
+    fork
+      begin
+        #(SPI_HALF + real'(cut_edge - 1) * 2.0 * SPI_HALF + CUT_DELAY);
+        pulse_reset(RESET_MINIMUM);
+      end
+    join_none
+    if (write) begin
+      spi_bits(cut_bits(write_frame(ADDRESS_IRQ_MASK, MASK_CUT), write_frame(ADDRESS_IRQ_MASK, MASK_REST), edges),
+               edges, received);
+      check_cut_miso(received, edges, cut_edge, 1'b0, step);
+      if (!failed)
+        early_read(ADDRESS_ID, 16'h1b0c, $sformatf("first frame after the cut write, %0d edges", cut_edge));
+      if (!failed)
+        early_read(ADDRESS_IRQ_MASK, 16'h0000, $sformatf("IRQ_MASK after the cut write, %0d edges", cut_edge));
+    end else begin
+      spi_bits(cut_bits(read_frame(ADDRESS_ID), read_frame(ADDRESS_ID), edges), edges, received);
+      check_cut_miso(received, edges, cut_edge, 1'b1, step);
+      if (!failed)
+        early_write(ADDRESS_IRQ_MASK, MASK_AFTER, $sformatf("first frame after the cut read, %0d edges", cut_edge));
+      if (!failed)
+        early_read(ADDRESS_IRQ_MASK, MASK_AFTER, $sformatf("IRQ_MASK after the cut read, %0d edges", cut_edge));
+    end
+  endtask
+
+  // Edge 1 comes while rst_n is low and spi_csn stays low across the
+  // release. A port that started the frame at edge 2 would serve the 32
+  // edges that follow it.
+  localparam real EDGE_LEAD = 2.0;
+
+  task automatic frame_across_release(input bit write);
+    logic [127:0] received;
+    string        kind = "read";
+    string        step;
+    if (write)
+      kind = "write";
+    step = $sformatf("edge 1 %0.1f ns before rst_n rises, a 33-edge %s", EDGE_LEAD, kind);
+    pulse_reset(RESET_MINIMUM);
+    #(RESET_MINIMUM - EDGE_LEAD - SPI_HALF);
+    if (write)
+      spi_bits({96'h0, write_frame(ADDRESS_IRQ_MASK, MASK_REST)}, 33, received);
+    else
+      spi_bits({96'h0, read_frame(ADDRESS_ID)}, 33, received);
+    check_cut_miso(received, 33, 0, !write, step);
+    if (!failed)
+      early_read(ADDRESS_ID, 16'h1b0c, $sformatf("first frame after the %s", step));
+    if (!failed)
+      early_read(ADDRESS_IRQ_MASK, 16'h0000, $sformatf("IRQ_MASK after the %s", step));
+  endtask
+
+  // spi_csn rises after the given count of edges
+  task automatic frames_cut_by_csn(input int edges);
+    logic [31:0] received;
+    logic [31:0] expected;
+    write_register(ADDRESS_IRQ_MASK, MASK_CUT, edges);
+    $display("%0.3f ns: spiearly, spi_csn after %0d edges: write of %04h to 03 sent", $realtime, edges, MASK_CUT);
+    early_read(ADDRESS_IRQ_MASK, MASK_BASE, $sformatf("IRQ_MASK after a write cut after %0d edges", edges));
     if (failed)
       return;
 
-    $display("spiearly: a write of IRQ_MASK after rst_n rises with clk_core stopped");
+    // The bits up to the cut are those of a served read.
+    spi_frame(read_frame(ADDRESS_ID), edges, received);
+    expected = ID_ANSWER & ~(32'hffffffff >> edges);
+    $display("%0.3f ns: spiearly, spi_csn after %0d edges: read of 00 gives %08h", $realtime, edges, received);
+    if (received !== expected)
+      fail($sformatf("spiearly, spi_csn after %0d edges: read of 00 gives %08h, expected %08h",
+                     edges, received, expected));
+    else
+      early_read(ADDRESS_ID, 16'h1b0c, $sformatf("first frame after a read cut after %0d edges", edges));
+  endtask
+
+  // clk_core runs for a count of edges after the soft reset write's 32nd
+  // edge and then stops, so the next frame's edge 1 falls in the clk_core
+  // cycle after that count. The clock restarts at edge 1. The soft resets
+  // leave the register file and the SPI handshake running, so the frame is
+  // served.
+  task automatic frame_after_soft_reset(input logic [15:0] control, input int edges, input string name);
+    fork
+      begin
+        // the write's 32nd rising edge
+        #(SPI_HALF + 31.0 * 2.0 * SPI_HALF);
+        repeat (edges)
+          @(posedge clk_core);
+        core_running = 1'b0;
+        @(posedge spi_sck);
+        core_running = 1'b1;
+      end
+    join_none
+    write_register(ADDRESS_CONTROL, control, 32);
+    early_read(ADDRESS_ID, 16'h1b0c,
+               $sformatf("%s, edge 1 in the clk_core cycle after edge %0d from the write, served", name, edges));
+  endtask
+
+  // clk_core stops while the soft reset pulse runs and restarts at the
+  // 32nd edge of a write of IRQ_MASK, so the write lands inside the pulse.
+  // The write raises its request only at that edge, so the stop holds
+  // nothing.
+  task automatic write_in_soft_reset(input logic [15:0] control, input logic [15:0] data, input string name);
+    fork
+      begin
+        #(SPI_HALF + 31.0 * 2.0 * SPI_HALF);
+        repeat (SOFT_WRITE_EDGES)
+          @(posedge clk_core);
+        core_running = 1'b0;
+        repeat (32)
+          @(posedge spi_sck);
+        core_running = 1'b1;
+      end
+    join_none
+    write_register(ADDRESS_CONTROL, control, 32);
+    early_write(ADDRESS_IRQ_MASK, data, $sformatf("%s, 32nd edge %0d clk_core edges into the pulse", name,
+                                                  SOFT_WRITE_EDGES));
+    early_read(ADDRESS_IRQ_MASK, data, $sformatf("IRQ_MASK after the write in the %s", name));
+    if (!failed)
+      early_read(ADDRESS_CONTROL, 16'h0001, $sformatf("CONTROL after the write in the %s", name));
+  endtask
+
+  // Every frame that starts before the SPI port is ready is refused and
+  // nothing of it is held, which the first frames after each such frame
+  // show. The test writes go to IRQ_MASK, so a write that landed shows in
+  // the read of IRQ_MASK that follows.
+  task automatic check_early_frames();
+    bit monitors = monitors_on;
+
+    // sb_clk stops with clk_core
+    monitors_on = 1'b0;
+
+    $display("spiearly: a read of ID and a write of IRQ_MASK after rst_n rises with clk_core stopped");
     reset_with_core_stopped();
-    write_register(ADDRESS_IRQ_MASK, 16'h007f, 32);
+    early_read(ADDRESS_ID, 16'h0000, "clk_core stopped, refused");
+    early_write(ADDRESS_IRQ_MASK, 16'h007f, "clk_core stopped, refused");
     #(STOPPED_TIME);
-    $display("%0.3f ns: spiearly: clk_core starts", $realtime);
+    $display("%0.3f ns: spiearly, clk_core starts", $realtime);
     core_running = 1'b1;
     #(spi_gap);
-    early_read(ADDRESS_IRQ_MASK, 16'h007f, "write sent with clk_core stopped");
-    expect_irq(1'b0, "spiearly, IRQ_MASK written with STATUS clear");
+    early_read(ADDRESS_ID, 16'h1b0c, "first frame with clk_core running");
+    early_read(ADDRESS_IRQ_MASK, 16'h0000, "IRQ_MASK after the write refused in reset");
+    expect_irq(1'b0, "spiearly, after the write refused in reset");
+    if (failed)
+      return;
+
+    // Edge 2 ends the register file's reset, and readiness follows at edge
+    // 5. A frame whose edge 1 comes before edge 2 runs on long after both.
+    $display("spiearly: frames around readiness after rst_n, spi_csn high at the release");
+    frame_after_reset(2, 1'b0, 1'b0, 16'h0000);
+    if (!failed)
+      frame_after_reset(2, 1'b0, 1'b1, 16'h0000);
+    for (int core_edge = 3; core_edge <= 5 && !failed; core_edge++)
+      frame_after_reset(core_edge, 1'b0, 1'b0, 16'h0000);
+    if (!failed)
+      frame_after_reset(5, 1'b0, 1'b1, 16'h0000);
+    if (!failed)
+      frame_after_reset(5, 1'b1, 1'b0, 16'h1b0c);
+    if (failed)
+      return;
+
+    $display("spiearly: frames with spi_csn low across the release of rst_n");
+    frame_across_release(1'b0);
+    if (!failed)
+      frame_across_release(1'b1);
+    for (int index = 0; index < 4 && !failed; index++)
+      frame_cut_by_reset(RESET_CUTS[index], 1'b1);
+    for (int index = 0; index < 4 && !failed; index++)
+      frame_cut_by_reset(RESET_CUTS[index], 1'b0);
+    if (failed)
+      return;
+
+    $display("spiearly: frames cut by spi_csn");
+    early_write(ADDRESS_IRQ_MASK, MASK_BASE, "before the cuts");
+    for (int index = 0; index < 3 && !failed; index++)
+      frames_cut_by_csn(CSN_CUTS[index]);
+    if (failed)
+      return;
+
+    // IRQ_MASK is set first, because the soft resets must leave it alone
+    $display("spiearly: writes during soft reset pulses, frames in clk_core cycles %0d to %0d after them",
+             SOFT_FIRST_EDGE + 1, SOFT_LAST_EDGE + 1);
+    write_in_soft_reset(CONTROL_CORE_RESET, 16'h0019, "core soft reset");
+    if (!failed)
+      write_in_soft_reset(CONTROL_FE_RESET, 16'h0066, "front-end soft reset");
+    early_write(ADDRESS_IRQ_MASK, 16'h002a, "before the soft resets");
+    for (int edges = SOFT_FIRST_EDGE; edges <= SOFT_LAST_EDGE && !failed; edges++)
+      frame_after_soft_reset(CONTROL_CORE_RESET, edges, "core soft reset");
+    for (int edges = SOFT_FIRST_EDGE; edges <= SOFT_LAST_EDGE && !failed; edges++)
+      frame_after_soft_reset(CONTROL_FE_RESET, edges, "front-end soft reset");
+    if (!failed)
+      early_read(ADDRESS_CONTROL, 16'h0001, "CONTROL after the soft resets");
+    if (!failed)
+      early_read(ADDRESS_IRQ_MASK, 16'h002a, "IRQ_MASK after the soft resets");
+    write_register(ADDRESS_IRQ_MASK, 16'h0000, 32);
+
+    // The stops break the sb_clk period, so its check starts afresh.
+    sb_previous_edge = -1.0;
+    monitors_on = monitors;
   endtask
 
   // ==========================================================================
@@ -953,17 +1300,20 @@
       fe_data = data;
   endtask
 
-  real reset_release_time = 0.0;
+  // Overlapping pulses are counted and rst_n rises when the last one ends.
+  // An end time kept as a real misses the time after #(length) by one
+  // rounding step at some times, which left rst_n low.
+  int reset_pulses = 0;
 
   task automatic pulse_reset(input real length);
-    if ($realtime + length > reset_release_time)
-      reset_release_time = $realtime + length;
+    reset_pulses++;
     rst_n = 1'b0;
     last_reset_edge = $realtime;
     fork
       begin
         #(length);
-        if ($realtime >= reset_release_time) begin
+        reset_pulses--;
+        if (reset_pulses == 0) begin
           rst_n = 1'b1;
           last_reset_edge = $realtime;
         end
@@ -1638,6 +1988,8 @@
            + stim_reset_ns
            + 2.0 * DRAIN_CYCLES * core_period
            + 1.0e5;
+    if (case_name == "spi" || case_name == "spiearly")
+      budget += EARLY_FRAMES_NS;
     fork
       begin
         #(budget);
@@ -1699,8 +2051,10 @@
       last_reset_edge = $realtime;
       monitors_on = 1'b1;
       start_watchdog();
-      if (test_name == "shiftfill")
+      if (test_name == "shiftfill") begin
+        wait_spi_ready();
         check_reset_registers();
+      end
       fe_running = 1'b1;
 
       // The first word is taken at the third fe_clk edge after release, the
