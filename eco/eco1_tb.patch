--- a/tb/das_top_tb.sv
+++ b/tb/das_top_tb.sv
@@ -715,6 +715,7 @@
   logic [7:0] register_value [NODES][128];
   logic [7:0] status_value [NODES] = '{default: '0};
   logic [7:0] status_mask [NODES] = '{default: 8'hFF};
+  bit         frame_error [NODES] = '{default: 1'b0};
 
   function automatic logic [7:0] register_mask(input int node, input int address);
     if (node < TOP_NODE) begin
@@ -750,7 +751,7 @@
 
   function automatic logic [7:0] read_value(input int node, input int address);
     if (address == 5)
-      return status_value[node];
+      return status_value[node] | {5'b00000, frame_error[node], 2'b00};
     if (address == 7)
       return node == TOP_NODE ? 8'hD0 : 8'hD1;
     return register_value[node][address] & register_mask(node, address);
@@ -760,9 +761,12 @@
     for (int node = 0; node < NODES; node++)
       for (int address = 0; address < 128; address++)
         register_value[node][address] = register_reset(node, address);
+    frame_error = '{default: 1'b0};
   endtask
 
   // The model follows every frame as the target would, in the order sent.
+  // A frame of the wrong length raises FRAME_ERROR at every node it passes,
+  // once it has ended, so a read inside it still returns the flag as it was.
   task automatic ring_frame(input logic [7:0] frame [$], input string label, input bit dropped = 1'b0);
     logic [7:0] out [$];
     logic [7:0] mask [$];
@@ -781,7 +785,11 @@
       end
       if (frame[1][7] && frame.size() == 3 && register_mask(node, address) != 0)
         register_value[node][address] = frame[2];
+      if (frame[1][7] && frame.size() == 3 && address == 5 && frame[2][2])
+        frame_error[node] = 1'b0;
     end
+    if (!dropped && frame.size() != 3)
+      frame_error = '{default: 1'b1};
     send_frame(frame, out, mask, dropped ? CUT : KEPT, label);
   endtask
 
@@ -1198,6 +1206,238 @@
   endtask
 
   // ==========================================================================
+  // Frame error run
+  // ==========================================================================
+
+  // Frames are queued by functions and sent by send_plan, so that ring_frame
+  // has few callers. Verilator copies a task that waits into every place that
+  // calls it, and a call for each frame added minutes to the build.
+  logic [7:0] plan_bytes [$];
+  int         plan_lengths [$];
+  string      plan_labels [$];
+
+  function automatic void plan_frame(input logic [7:0] frame [$], input string label);
+    foreach (frame[index])
+      plan_bytes.push_back(frame[index]);
+    plan_lengths.push_back(frame.size());
+    plan_labels.push_back(label);
+  endfunction
+
+  function automatic void plan_read(input int node, input int address);
+    plan_frame('{8'(node), 8'(address), 8'h5A ^ 8'(address)},
+               $sformatf("read node %0d address %02h", node, address));
+  endfunction
+
+  function automatic void plan_write(input int node, input int address, input logic [7:0] data);
+    plan_frame('{8'(node), 8'h80 | 8'(address), data},
+               $sformatf("write node %0d address %02h data %02h", node, address, data));
+  endfunction
+
+  function automatic void plan_every_status();
+    for (int node = 0; node < NODES; node++)
+      plan_read(node, 5);
+  endfunction
+
+  function automatic void plan_clear();
+    for (int node = 0; node < NODES; node++)
+      plan_write(node, 5, 8'h04);
+    plan_every_status();
+  endfunction
+
+  function automatic void plan_wrong_length(input logic [7:0] frame [$], input string label);
+    plan_frame(frame, label);
+    plan_every_status();
+    plan_clear();
+  endfunction
+
+  task automatic send_plan();
+    logic [7:0] frame [$];
+    while (plan_lengths.size() > 0) begin
+      frame.delete();
+      repeat (plan_lengths[0])
+        frame.push_back(plan_bytes.pop_front());
+      void'(plan_lengths.pop_front());
+      ring_frame(frame, plan_labels.pop_front());
+    end
+  endtask
+
+  // BUSY is not judged while the reset values or the fresh copy go to the
+  // core domain.
+  task automatic judge_busy_later();
+    send_plan();
+    wait_ring_quiet();
+    ring_wait(60);
+    clear_status();
+    plan_every_status();
+    send_plan();
+  endtask
+
+  // The ring reset is held for 24 ring cycles, so the frame cut by it ends
+  // while it lasts and the first frame after it goes out on edge k + 2.
+  task automatic ring_reset_first(input logic [7:0] first [$], input string label);
+    logic [7:0] long_frame [$];
+    plan_frame('{8'h02, 8'h85, 8'h04, 8'h00, 8'h00}, "five bytes before a ring reset");
+    plan_every_status();
+    send_plan();
+    long_frame = '{8'h01, 8'h85, 8'h04};
+    for (int index = 3; index < 12; index++)
+      long_frame.push_back(8'hA0 | 8'(index));
+    wait_ring_quiet();
+    fork
+      ring_frame(long_frame, "frame cut by a ring reset", 1'b1);
+      begin
+        ring_wait(4);
+        ring_reset_lines(120);
+      end
+    join
+    reset_registers();
+    status_mask = '{default: 8'hFD};
+    @(posedge ring_clk);
+    plan_frame(first, label);
+    plan_every_status();
+    judge_busy_later();
+    plan_clear();
+    send_plan();
+  endtask
+
+  // Reads of one node run back to back across the core reset, so that one is
+  // in flight on the first ring edge after its release.
+  task automatic core_reset_reads(input int node);
+    plan_frame('{8'h03, 8'h05}, "two bytes before a core reset");
+    plan_every_status();
+    send_plan();
+    wait_ring_quiet();
+    status_mask = '{default: 8'hFD};
+    for (int count = 0; count < 24; count++)
+      plan_read(node, 5);
+    fork
+      send_plan();
+      begin
+        ring_wait(6);
+        hold_core_reset = 1'b1;
+        core_lines(40);
+        hold_core_reset = 1'b0;
+        wait (rst_n);
+      end
+    join
+    plan_every_status();
+    judge_busy_later();
+    plan_clear();
+    send_plan();
+  endtask
+
+  task automatic frame_error_sequence();
+    logic [7:0] long_frame [$];
+    logic [7:0] first [$];
+    string      label;
+    int         first_nodes [2] = '{1, TOP_NODE};
+
+    // Start, both domains in reset
+    reset_registers();
+    clear_status();
+    hold_core_reset = 1'b1;
+    hold_ring_reset = 1'b1;
+    core_lines(12);
+    hold_core_reset = 1'b0;
+    hold_ring_reset = 1'b0;
+    ring_wait(60);
+    plan_every_status();
+
+    // Every wrong length, read and cleared at each node
+    plan_wrong_length('{8'h01}, "one byte, hop 1");
+    plan_wrong_length('{8'h04}, "one byte, hop 4");
+    plan_wrong_length('{8'h04, 8'h05}, "two bytes, read of the top node's STATUS");
+    plan_wrong_length('{8'h00, 8'h85}, "two bytes, write to node 0's STATUS");
+    plan_wrong_length('{8'h02, 8'h85, 8'h04, 8'h00}, "four bytes, clear at node 2");
+    plan_wrong_length('{8'h04, 8'h85, 8'h04, 8'h04, 8'h04}, "five bytes, clear at the top node");
+    plan_wrong_length('{8'h03, 8'h05, 8'h00, 8'h00, 8'h00}, "five bytes, read of node 3's STATUS");
+    long_frame = '{8'h01, 8'h07, 8'h00};
+    for (int index = 3; index < 16; index++)
+      long_frame.push_back(8'(index * 29));
+    plan_wrong_length(long_frame, "sixteen bytes, read of node 1");
+
+    // Two frames with no idle cycle form one of six bytes
+    plan_wrong_length('{8'h01, 8'h85, 8'h04, 8'h04, 8'h85, 8'h04}, "clear after clear, no gap");
+    plan_wrong_length('{8'h00, 8'h05, 8'h00, 8'h04, 8'h05, 8'h00}, "read after read, no gap");
+    plan_wrong_length('{8'h02, 8'h00, 8'h00, 8'h02, 8'h80}, "three bytes and two, no gap");
+
+    // Hop counts that no node takes
+    plan_wrong_length('{8'h05}, "one byte, hop 5");
+    plan_wrong_length('{8'h05, 8'h85}, "two bytes, hop 5");
+    plan_wrong_length('{8'h09, 8'h85, 8'h04, 8'h00}, "four bytes, hop 9");
+    plan_wrong_length('{8'hFF, 8'h05, 8'h00, 8'h00, 8'h00}, "five bytes, hop FF");
+    plan_frame('{8'h05, 8'h05, 8'h00}, "read with hop 5");
+    plan_frame('{8'h85, 8'h85, 8'h00}, "write with hop 85");
+    plan_every_status();
+
+    // Writes that leave the flag set
+    plan_frame('{8'h02}, "one byte, hop 2");
+    for (int node = 0; node < NODES; node++) begin
+      plan_write(node, 5, 8'hFB);
+      plan_write(node, 5, 8'h00);
+      plan_write(node, 6, 8'h04);
+      plan_write(node, 7, 8'h04);
+      plan_write(node, 'h7F, 8'hFF);
+      plan_write(node, 'h45, 8'h04);
+    end
+    plan_frame('{8'h05, 8'h85, 8'h04}, "clear with hop 5");
+    plan_frame('{8'h09, 8'h85, 8'h04}, "clear with hop 9");
+    plan_frame('{8'hFF, 8'h85, 8'h04}, "clear with hop FF");
+    plan_every_status();
+
+    // One node cleared at a time
+    for (int node = NODES - 1; node >= 0; node--) begin
+      plan_write(node, 5, 8'h04);
+      plan_every_status();
+    end
+
+    // A clear and a frame of the wrong length back to back, in both orders
+    for (int node = 0; node < NODES; node++) begin
+      plan_frame('{8'h04}, "one byte, hop 4");
+      plan_write(node, 5, 8'hFF);
+      plan_every_status();
+      plan_write(node, 5, 8'h04);
+      plan_frame('{8'h00}, "one byte, hop 0");
+      plan_every_status();
+      plan_clear();
+    end
+    send_plan();
+
+    // Ring reset in mid-traffic clears every flag. The first frame after it
+    // reads STATUS of a partition node, then of the top node, and last is a
+    // frame of 2 bytes, which sets the flag again.
+    for (int pass = 0; pass < 3; pass++) begin
+      if (pass < 2) begin
+        first = '{8'(first_nodes[pass]), 8'h05, 8'h5F};
+        label = $sformatf("read of node %0d first after a ring reset", first_nodes[pass]);
+      end else begin
+        first = '{8'h02, 8'h05};
+        label = "two bytes first after a ring reset";
+      end
+      ring_reset_first(first, label);
+    end
+
+    // A frame whose first byte comes on edge k + 1 is cut, and its tail must
+    // neither set the flag nor write.
+    plan_frame('{8'h04, 8'h04, 8'h00, 8'h00}, "four bytes before a ring reset");
+    plan_every_status();
+    send_plan();
+    wait_ring_quiet();
+    ring_reset_lines(20);
+    reset_registers();
+    status_mask = '{default: 8'hFD};
+    ring_frame('{8'h00, 8'h80, 8'h15}, "write cut by the end of a ring reset", 1'b1);
+    plan_every_status();
+    plan_read(0, 0);
+    judge_busy_later();
+
+    // Core reset in mid-traffic keeps every flag
+    foreach (first_nodes[index])
+      core_reset_reads(first_nodes[index]);
+    wait_ring_quiet();
+  endtask
+
+  // ==========================================================================
   // Throughput figure
   // ==========================================================================
 
@@ -1260,10 +1500,11 @@
   task automatic run_own();
     foreach (own_tests[index]) begin
       $display("test %s", own_tests[index]);
-      if (own_tests[index] == "ring")
-        ring_sequence();
-      else
-        test_mode_sequence();
+      case (own_tests[index])
+        "ring":      ring_sequence();
+        "test_mode": test_mode_sequence();
+        default:     frame_error_sequence();
+      endcase
       wait_ring_quiet();
       core_lines(SETTLE_LINES);
     end
@@ -1278,8 +1519,9 @@
         first = index + 1;
       end
     foreach (own_tests[index])
-      if (own_tests[index] != "ring" && own_tests[index] != "test_mode")
-        fail($sformatf("unknown test %s: give ring, test_mode or both, separated by a comma", own_tests[index]));
+      if (own_tests[index] != "ring" && own_tests[index] != "test_mode" && own_tests[index] != "frame_error")
+        fail($sformatf("unknown test %s: give ring, test_mode or frame_error, separated by commas",
+                       own_tests[index]));
   endfunction
 
   function automatic real own_limit();
@@ -1304,7 +1546,7 @@
       read_ring_commands();
       stimulus_file = open_case_file("stimulus.hex");
     end else begin
-      fail("no run chosen: give +case=NAME or +test=ring,test_mode");
+      fail("no run chosen: give +case=NAME or +test=ring,test_mode,frame_error");
       finish_run();
     end
     if (errors != 0)
--- a/model/das_model/top.py
+++ b/model/das_model/top.py
@@ -16,6 +16,7 @@
 
 STATUS = 0x05
 IDENTITY = 0x07
+FRAME_ERROR = 0x04
 
 # address: name, mask, reset value
 PARTITION_REGISTERS = {
@@ -43,6 +44,7 @@
 Reference = namedtuple("Reference", "enabled start width")
 RESET_REFERENCE = Reference(False, 0, 0)
 
+# kind "w" a write, "r" a read, "f" a frame that is not three bytes long
 RingEntry = namedtuple("RingEntry", "line hop address data kind")
 
 
@@ -173,6 +175,7 @@
     subtractions = [Subtraction() for _ in range(FIBERS)]
     hops = list(range(FIBERS)) + [TOP_HOP]
     registers = {hop: reset_registers(hop) for hop in hops}
+    frame_errors = {hop: False for hop in hops}
     last_arrival = {hop: 0 for hop in hops}
     transfers = {hop: [] for hop in hops}
     outputs = [[] for _ in range(FIBERS)]
@@ -208,11 +211,16 @@
         if ring_reset:
             for hop in hops:
                 registers[hop] = reset_registers(hop)
+                frame_errors[hop] = False
         elif ring_reset_before:
             for hop in hops:
                 send(hop, line, "ring_reset")
         while entries and entries[0].line == line:
             entry = entries.pop(0)
+            if entry.kind == "f" and not ring_reset:
+                for hop in hops:
+                    frame_errors[hop] = True
+                continue
             if ring_reset or entry.hop > TOP_HOP:
                 if entry.kind == "r":
                     raise ValueError("line %d: ring read that no node answers" % line)
@@ -222,11 +230,15 @@
                 if entry.address in table:
                     registers[entry.hop][entry.address] = entry.data & table[entry.address][1]
                     send(entry.hop, line, "write")
+                elif entry.address == STATUS and entry.data & FRAME_ERROR:
+                    frame_errors[entry.hop] = False
                 continue
             if entry.address in table:
                 value = registers[entry.hop][entry.address]
             elif entry.address == STATUS:
                 value = busy(entry.hop, line) << 1
+                if frame_errors[entry.hop]:
+                    value |= FRAME_ERROR
                 if entry.hop != TOP_HOP:
                     value |= fibers[entry.hop].short_pulse
                     short_pulse_reads.append((entry.hop, line))
--- a/model/tests/test_top.py
+++ b/model/tests/test_top.py
@@ -60,3 +60,45 @@
     assert value < 1 << 234
     assert top.decode_line(value) == (fibers, 1, 0)
     assert len("%0*x" % (top.LINE_DIGITS, value)) == top.LINE_DIGITS
+
+
+IDLE = [(0, 0, 0)] * top.FIBERS
+HOPS = list(range(top.FIBERS)) + [top.TOP_HOP]
+
+
+def status_reads(ring, core_reset=range(0), ring_reset=range(0), length=600):
+    lines = [top.encode_line(IDLE, line in core_reset, line in ring_reset) for line in range(length)]
+    outcome = top.simulate(lines, ring, timing="early")
+    return [entry.data for entry in outcome.reads if entry.address == top.STATUS]
+
+
+def reads_at(line):
+    return [top.RingEntry(line + hop, hop, top.STATUS, None, "r") for hop in HOPS]
+
+
+def test_frame_error_set_at_every_node_whatever_its_hop():
+    for hop in (0, 3, top.TOP_HOP, 5, 0xFF):
+        ring = reads_at(20) + [top.RingEntry(40, hop, 0x05, None, "f")] + reads_at(60)
+        assert status_reads(ring) == [0] * 5 + [top.FRAME_ERROR] * 5
+
+
+def test_frame_error_cleared_by_write_one_to_its_own_node():
+    ring = [top.RingEntry(20, 1, 0x00, None, "f"),
+            top.RingEntry(30, 2, top.STATUS, 0xFB, "w"),
+            top.RingEntry(40, 5, top.STATUS, 0x04, "w"),
+            top.RingEntry(50, 0, 0x06, 0x04, "w"),
+            top.RingEntry(60, 3, top.STATUS, 0x04, "w")] + reads_at(80)
+    assert status_reads(ring) == [4, 4, 4, 0, 4]
+    ring += [top.RingEntry(100, hop, top.STATUS, 0xFF, "w") for hop in HOPS] + reads_at(120)
+    assert status_reads(ring)[5:] == [0] * 5
+
+
+def test_frame_error_kept_by_core_reset_cleared_by_ring_reset():
+    ring = [top.RingEntry(20, 0, 0x00, None, "f")] + reads_at(100) + reads_at(300)
+    assert status_reads(ring, core_reset=range(50, 90)) == [top.FRAME_ERROR] * 10
+    assert status_reads(ring, ring_reset=range(200, 240)) == [top.FRAME_ERROR] * 5 + [0] * 5
+
+
+def test_frame_during_ring_reset_sets_nothing():
+    ring = [top.RingEntry(220, 0, 0x00, None, "f")] + reads_at(300)
+    assert status_reads(ring, ring_reset=range(200, 240)) == [0] * 5
