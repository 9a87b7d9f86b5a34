--- a/tb/dsb_ref_model.sv
+++ b/tb/dsb_ref_model.sv
@@ -16,7 +16,7 @@
   localparam int READY_EARLIEST = 133;
   localparam int READY_LATEST = 140;
   localparam int READY_SLACK_CYCLES = 8;         // cmd_ready may stay low this long after a stall clears
-  localparam int FULL_PLACES = 2;                // cmd_full rises at this many free places
+  localparam int FULL_PLACES = 3;                // cmd_full rises at this many free places
 
   typedef enum int {READY_UNKNOWN, READY_WAIT, READY_UP} ready_state_t;
 
@@ -389,7 +389,9 @@
       end
     endfunction
 
-    function void command(logic [COMMAND_BITS-1:0] word);
+    // A descriptor sent under the cmd_full rule must find a place. Only one
+    // sent against it may wait at the head of the link.
+    function void command(logic [COMMAND_BITS-1:0] word, bit against_rule = 0);
       link_word entry = new;
       int queue = word[QUEUE_LSB +: QUEUE_BITS];
       entry.is_descriptor = !word[KIND_BIT];
@@ -432,6 +434,9 @@
         entry.descriptor = record;
         queues[queue].push_back(record);
         descriptors++;
+        if (record.place > QUEUE_CREDITS + freed[queue] && !against_rule)
+          fail($sformatf("queue %0d: a descriptor sent under the cmd_full rule finds no place (place %0d, %0d issues counted)",
+                         queue, record.place, freed[queue]));
         if (link.size() > 0 || record.place > QUEUE_CREDITS + freed[queue]) begin
           if (link.size() == 0)
             stalls++;
--- a/tb/dsb_top_tb.sv
+++ b/tb/dsb_top_tb.sv
@@ -96,6 +96,7 @@
   command_item_t command_queue [$];
   bit token_hold [TOKEN_PORTS];
   logic [QUEUES-1:0] cmd_full_last;
+  logic [QUEUES-1:0] cmd_full_held;      // high in both of the last two cycles
 
   // SCOREBOARD RECORDS
   int token_transfer_cycle [int];
@@ -235,7 +236,7 @@
 
     if (command_queue.size() > 0 &&
         (command_queue[0].force_send || command_queue[0].word[KIND_BIT] ||
-         !cmd_full_last[command_queue[0].word[QUEUE_LSB +: QUEUE_BITS]])) begin
+         !cmd_full_held[command_queue[0].word[QUEUE_LSB +: QUEUE_BITS]])) begin
       cmd_valid = 1'b1;
       cmd_data = command_queue[0].word;
     end
@@ -262,7 +263,7 @@
     if (command_queue.size() > 0 && !(cmd_valid === 1'b1 && cmd_ready === 1'b1))
       command_waits++;
     if (cmd_valid === 1'b1 && cmd_ready === 1'b1 && rst_n === 1'b1) begin
-      model.command(cmd_data);
+      model.command(cmd_data, command_queue.size() > 0 && command_queue[0].force_send);
       if (!cmd_data[KIND_BIT])
         command_transfer_cycle[serial_of(cmd_data)] = cycle;
       if (command_queue.size() > 0)
@@ -320,6 +321,7 @@
     end
 
     model.end_cycle();
+    cmd_full_held = cmd_full & cmd_full_last;
     cmd_full_last = cmd_full;
     cycle++;
 
@@ -415,12 +417,14 @@
   endfunction
 
   // Sends descriptors to one queue while its cmd_full allows, and returns
-  // how many the link took.
-  task automatic fill_queue(int queue, int count, logic [REFERENCE_BITS-1:0] reference0, output int accepted);
+  // how many the link took. With one_cycle_rule the sender stops on the
+  // flag of the cycle before, as in release 1.1.
+  task automatic fill_queue(int queue, int count, logic [REFERENCE_BITS-1:0] reference0, output int accepted,
+                            input bit one_cycle_rule = 0);
     int start = model.sent[queue];
     int idle = 0;
     while (model.sent[queue] - start < count && idle < 24) begin
-      if (command_queue.size() == 0 && !cmd_full_last[queue]) begin
+      if (command_queue.size() == 0 && !(one_cycle_rule ? cmd_full_last[queue] : cmd_full_held[queue])) begin
         send_command(descriptor(queue, reference0, unused_reference(), unused_reference()));
         idle = 0;
       end
@@ -563,7 +567,7 @@
           feed_stream(p);
       if (command_queue.size() == 0) begin
         int tries = 0;
-        while (cmd_full_last[queue] && tries < QUEUES) begin
+        while (cmd_full_held[queue] && tries < QUEUES) begin
           queue = (queue + 1) % QUEUES;
           tries++;
         end
@@ -798,7 +802,7 @@
         end
       if (command_queue.size() == 0 && chance(85)) begin
         int queue = first_queue + rand_below(QUEUES - first_queue);
-        if (!cmd_full_last[queue]) begin
+        if (!cmd_full_held[queue]) begin
           if (chance(70))
             send_command(satisfied_descriptor(queue));
           else begin
@@ -982,6 +986,16 @@
     send_command(config_packet(5, 1'b1));
     drain();
 
+    // a sender on the flag of the cycle before fills one place fewer
+    send_command(config_packet(6, 1'b0));
+    tick(2);
+    fill_queue(6, QUEUE_CREDITS + 4, satisfied_reference(), accepted, 1'b1);
+    if (accepted != QUEUE_CREDITS - 1)
+      fail($sformatf("credits: queue 6 took %0d descriptors on the flag of the cycle before, expected %0d",
+                     accepted, QUEUE_CREDITS - 1));
+    send_command(config_packet(6, 1'b1));
+    drain();
+
     // full backlogs on the four queues of one issue port
     for (int q = 16; q < 20; q++)
       send_command(config_packet(q, 1'b0));
@@ -1000,7 +1014,7 @@
     for (int n = 0; n < 160; n++) begin
       if (command_queue.size() == 0) begin
         int queue = 16 + rand_below(4);
-        if (!cmd_full_last[queue])
+        if (!cmd_full_held[queue])
           send_command(satisfied_descriptor(queue));
       end
       tick();
@@ -1185,7 +1199,7 @@
         if (command_queue.size() == 0) begin
           int others [6] = '{1, 2, 3, 5, 6, 7};
           int queue = first + others[n % 6];
-          if (!cmd_full_last[queue])
+          if (!cmd_full_held[queue])
             send_command(satisfied_descriptor(queue));
         end
         tick();
@@ -1240,7 +1254,7 @@
           send_command(late_word);
           late_sent = 1;
         end
-        else if (!cmd_full_last[queue])
+        else if (!cmd_full_held[queue])
           send_command(descriptor(queue, reference(row_tiles[rotate], rand32() | 1, 1'b1),
                                   reference(row_tiles[(rotate + 1) % 3], rand32() | 2, 1'b1),
                                   reference(row_tiles[(rotate + 2) % 3], rand32() | 4, 1'b1)));
@@ -1319,7 +1333,7 @@
       while (sent < per_port && cycle - start < 20 * per_port) begin
         if (command_queue.size() == 0) begin
           int queue = QUEUES_PER_PORT * port + rand_below(QUEUES_PER_PORT);
-          if (!cmd_full_last[queue]) begin
+          if (!cmd_full_held[queue]) begin
             int first = rand_below(ROWS);
             int second = (first + 1 + rand_below(ROWS - 1)) % ROWS;
             int third;
@@ -1410,7 +1424,7 @@
       if (command_queue.size() == 0 && chance(percent)) begin
         int port = first_port + rand_below(last_port - first_port + 1);
         int queue = QUEUES_PER_PORT * port + rand_below(QUEUES_PER_PORT);
-        if (!cmd_full_last[queue])
+        if (!cmd_full_held[queue])
           send_command(lookup_descriptor(queue));
       end
       tick();
@@ -1820,7 +1834,7 @@
         end
         else if (chance(85)) begin
           int queue = chance(75) ? hot_queues[rand_below(3)] : rand_below(QUEUES);
-          if (!cmd_full_last[queue]) begin
+          if (!cmd_full_held[queue]) begin
             logic [REFERENCE_BITS-1:0] references [REFERENCES];
             int serial = serial_next;
             int used = rand_below(4);
@@ -2195,7 +2209,7 @@
     tick(model.record_bound);
     foreach (tiles[k]) begin
       int queue = k % QUEUES;
-      wait (!cmd_full_last[queue]);
+      wait (!cmd_full_held[queue]);
       send_command(descriptor(queue, reference(tiles[k], posted_regions[tiles[k]], 1'b1), unused_reference(),
                               unused_reference()));
       tick();
@@ -2312,6 +2326,7 @@
     random_on = 0;
     worst_latency = 0;
     cmd_full_last = '1;
+    cmd_full_held = '1;
     foreach (tile_used[t])
       tile_used[t] = 0;
     tile_used[0] = 1;            // kept for the quiet-lane check
