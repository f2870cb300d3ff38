diff -ruN a/rtl/core_back.sv b/rtl/core_back.sv
--- a/rtl/core_back.sv	2026-12-23 09:59:53.404162854 +0000
+++ b/rtl/core_back.sv	2026-12-23 12:24:38.945489990 +0000
@@ -15,6 +15,7 @@
   input  logic [4:0]  s2_code_len,
   input  logic        s2_code_block_end,
   input  logic [12:0] s2_size,
+  input  logic        s2_size_force,
   input  logic        s2_abort,
   input  logic [8:0]  out_fifo_free,
   output logic        out_write,
@@ -162,6 +163,7 @@
     .s2_size             (s2_size),
     .size_first          (s1_size_first),
     .size_record_end     (s1_size_record_end),
+    .size_force          (s2_size_force),
     .abort_marker        (s2_abort),
     .s1_produced_pointer (s1_produced_pointer),
     .s1_written_pointer  (s1_written_pointer),
diff -ruN a/rtl/ctl_regs.sv b/rtl/ctl_regs.sv
--- a/rtl/ctl_regs.sv	2026-12-23 09:59:53.404162854 +0000
+++ b/rtl/ctl_regs.sv	2026-12-23 12:24:38.945660416 +0000
@@ -33,6 +33,7 @@
   input  logic        status_drop,
   input  logic        buf_stop_ack,
   output logic        ctrl_enable,
+  output logic        ctrl_force_scheme2,
   output logic        irq_stop,
   output logic        irq_error
 );
@@ -180,7 +181,7 @@
   // read data mux
   always_comb begin
     case (read_word)
-      ADDR_CTRL: read_value = {31'd0, ctrl_enable};
+      ADDR_CTRL: read_value = {30'd0, ctrl_force_scheme2, ctrl_enable};
       ADDR_STATUS: read_value = {27'd0, status_sampled, stopped};
       ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
       ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
@@ -227,6 +228,7 @@
   always_ff @(posedge clk_ctl or negedge rst_ctl_n) begin
     if (!rst_ctl_n) begin
       ctrl_enable <= 1'b0;
+      ctrl_force_scheme2 <= 1'b0;
       irq_enable <= 3'd0;
       irq_status <= 3'd0;
       counter_clear <= 5'd0;
@@ -236,6 +238,7 @@
     end else begin
       if (write_ready && write_word == ADDR_CTRL) begin
         ctrl_enable <= write_data[0];
+        ctrl_force_scheme2 <= write_data[1];
       end
       if (write_ready && write_word == ADDR_IRQ_ENABLE) begin
         irq_enable <= write_data;
diff -ruN a/rtl/expansion_guard.sv b/rtl/expansion_guard.sv
--- a/rtl/expansion_guard.sv	2026-12-23 09:59:53.404162854 +0000
+++ b/rtl/expansion_guard.sv	2026-12-23 15:41:48.454575461 +0000
@@ -6,6 +6,7 @@
   input  logic [12:0] s2_size,
   input  logic        size_first,
   input  logic        size_record_end,
+  input  logic        size_force,
   input  logic        abort_marker,
   input  logic [9:0]  s1_produced_pointer,
   input  logic [9:0]  s1_written_pointer,
@@ -38,11 +39,12 @@
   localparam logic [8:0]  SYMBOL_LEAD = 9'h1FF;
   localparam logic [3:0]  END_OF_RECORD = 4'b0100;
   localparam logic [12:0] SWITCH_COST = 13'd13;
-  localparam int          QUEUE_DEPTH = 8;
+  localparam int          QUEUE_DEPTH = 18;
+  localparam logic [4:0]  LAST_SLOT = 5'd17;
 
   // Up to ten ring words and four entries are already on their way when core_hold rises, so the hold starts that far short of full.
   localparam logic [9:0]  RING_LIMIT = 10'd500;
-  localparam logic [3:0]  ENTRY_LIMIT = 4'd5;
+  localparam logic [4:0]  ENTRY_LIMIT = 5'd15;
 
   // three chunks in flight and two cycles of delay in the free count
   localparam logic [8:0]  FIFO_MARGIN = 9'd5;
@@ -65,6 +67,20 @@
     block_fields fields;
   } block_entry;
 
+  // A queued entry keeps no ring words and only the difference of its stream words from them, which is -1 to 3.
+  typedef struct packed {
+    logic        abort_entry;
+    logic        symbol;
+    logic        scheme;
+    logic        reset_symbol;
+    logic [9:0]  s1_end;
+    logic [9:0]  s2_end;
+    logic [4:0]  last_bits;
+    logic [4:0]  lead;
+    logic [2:0]  word_delta;
+    logic        record_end;
+  } queue_entry;
+
   typedef struct packed {
     logic        valid;
     logic [1:0]  source;
@@ -105,7 +121,7 @@
   assign s2_symbol = size_first | ~scheme_in_force;
   assign s1_cost = {1'b0, s1_size} + {1'b0, (s1_symbol & ~size_first) ? SWITCH_COST : 13'd0};
   assign s2_cost = {1'b0, s2_size} + {1'b0, (s2_symbol & ~size_first) ? SWITCH_COST : 13'd0};
-  assign choose_s2 = ~(s1_cost < s2_cost);
+  assign choose_s2 = size_force | ~(s1_cost < s2_cost);
 
   // both forms are sized in parallel with the compare
   logic [8:0]  s1_ring_words;
@@ -122,6 +138,8 @@
   logic [1:0]  s2_tail_words;
   logic [8:0]  s1_stream_words;
   logic [8:0]  s2_stream_words;
+  logic [2:0]  s1_word_delta;
+  logic [2:0]  s2_word_delta;
   logic [4:0]  s1_position_next;
   logic [4:0]  s2_position_next;
 
@@ -141,11 +159,14 @@
   assign s2_tail_words = size_record_end ? s2_end_sum[6:5] + {1'b0, s2_end_sum[4:0] != 5'd0} : s2_low_sum[6:5];
   assign s1_stream_words = {1'b0, s1_size[12:5]} + {7'b0, s1_tail_words};
   assign s2_stream_words = {1'b0, s2_size[12:5]} + {7'b0, s2_tail_words};
+  assign s1_word_delta = {1'b0, s1_tail_words} - {2'b0, s1_size[4:0] != 5'd0};
+  assign s2_word_delta = {1'b0, s2_tail_words} - {2'b0, s2_size[4:0] != 5'd0};
   assign s1_position_next = size_record_end ? 5'd0 : s1_low_sum[4:0];
   assign s2_position_next = size_record_end ? 5'd0 : s2_low_sum[4:0];
 
   logic       incoming_valid;
   block_entry incoming;
+  queue_entry incoming_queued;
 
   assign incoming_valid = size_valid | abort_marker;
 
@@ -163,6 +184,19 @@
     incoming.fields.record_end = size_record_end;
   end
 
+  always_comb begin
+    incoming_queued.abort_entry = incoming.abort_entry;
+    incoming_queued.symbol = incoming.symbol;
+    incoming_queued.scheme = incoming.fields.scheme;
+    incoming_queued.reset_symbol = incoming.fields.reset_symbol;
+    incoming_queued.s1_end = incoming.fields.s1_end;
+    incoming_queued.s2_end = incoming.fields.s2_end;
+    incoming_queued.last_bits = incoming.fields.last_bits;
+    incoming_queued.lead = incoming.fields.lead;
+    incoming_queued.word_delta = choose_s2 ? s2_word_delta : s1_word_delta;
+    incoming_queued.record_end = incoming.fields.record_end;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       scheme_in_force <= 1'b0;
@@ -188,10 +222,10 @@
   assign status_scheme = scheme_in_force;
 
   // entry queue
-  block_entry [QUEUE_DEPTH-1:0] queue;
-  logic [2:0] queue_head;
-  logic [2:0] queue_tail;
-  logic [3:0] queue_count;
+  queue_entry [QUEUE_DEPTH-1:0] queue;
+  logic [4:0] queue_head;
+  logic [4:0] queue_tail;
+  logic [4:0] queue_count;
   logic       queue_empty;
 
   block_fields current;
@@ -207,36 +241,70 @@
   logic        push;
 
   // a block is loaded only into an idle replay, to keep the word status compare away from the load enables
-  assign queue_empty = queue_count == 4'd0;
+  assign queue_empty = queue_count == 5'd0;
   assign load_current = ~current_valid;
   assign take_queue = load_current & ~queue_empty;
   assign take_incoming = load_current & queue_empty & incoming_valid;
   assign push = incoming_valid & ~take_incoming;
 
+  // The entry at the head is kept in a register of its own, so that the load reads no 18-way select.
+  // head_entry equals queue[queue_head] in every cycle: it takes the slot that the head points to next,
+  // or the entry written there in the same cycle.
+  queue_entry  head_entry;
+  logic [4:0]  next_head;
+
+  assign next_head = take_queue ? ((queue_head == LAST_SLOT) ? 5'd0 : queue_head + 5'd1) : queue_head;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       queue <= '0;
       queue_head <= '0;
       queue_tail <= '0;
       queue_count <= '0;
+      head_entry <= '0;
     end else begin
       if (push) begin
-        queue[queue_tail] <= incoming;
-        queue_tail <= queue_tail + 3'd1;
+        queue[queue_tail] <= incoming_queued;
+        queue_tail <= (queue_tail == LAST_SLOT) ? 5'd0 : queue_tail + 5'd1;
       end
-      if (take_queue) begin
-        queue_head <= queue_head + 3'd1;
-      end
-      queue_count <= queue_count + {3'b0, push} - {3'b0, take_queue};
+      queue_head <= next_head;
+      head_entry <= (push && queue_tail == next_head) ? incoming_queued : queue[next_head];
+      queue_count <= queue_count + {4'b0, push} - {4'b0, take_queue};
     end
   end
 
+  // queued block rebuilt at the load
+  // An entry is loaded only after the previous one has released its ends, so a queued block starts at its ring's release pointer and its ring words are its end less that pointer.
+  // An abort entry rebuilds zero ring words and a word count that differs from the incoming one, which is harmless because an abort chunk is never a first chunk and the aligner reads the count only from a first chunk.
+  logic [8:0]  s1_head_words;
+  logic [8:0]  s2_head_words;
+  logic [8:0]  head_ring_words;
+  block_entry  head_block;
+
+  assign s1_head_words = head_entry.s1_end[8:0] - s1_release[8:0];
+  assign s2_head_words = head_entry.s2_end[8:0] - s2_release[8:0];
+  assign head_ring_words = head_entry.scheme ? s2_head_words : s1_head_words;
+
+  always_comb begin
+    head_block.abort_entry = head_entry.abort_entry;
+    head_block.symbol = head_entry.symbol;
+    head_block.ring_words = head_ring_words;
+    head_block.fields.scheme = head_entry.scheme;
+    head_block.fields.reset_symbol = head_entry.reset_symbol;
+    head_block.fields.s1_end = head_entry.s1_end;
+    head_block.fields.s2_end = head_entry.s2_end;
+    head_block.fields.last_bits = head_entry.last_bits;
+    head_block.fields.lead = head_entry.lead;
+    head_block.fields.stream_words = head_ring_words + {{6{head_entry.word_delta[2]}}, head_entry.word_delta};
+    head_block.fields.record_end = head_entry.record_end;
+  end
+
   // next block, whose start is where the previous block in the same ring ended
   block_entry  next_entry;
   replay_phase next_phase_start;
   logic [9:0]  next_start;
 
-  assign next_entry = take_queue ? queue[queue_head] : incoming;
+  assign next_entry = take_queue ? head_block : incoming;
 
   always_comb begin
     if (next_entry.abort_entry) begin
@@ -542,11 +610,11 @@
   // core hold
   logic [9:0] s1_occupancy;
   logic [9:0] s2_occupancy;
-  logic [3:0] entries;
+  logic [4:0] entries;
 
   assign s1_occupancy = s1_produced_pointer - s1_release;
   assign s2_occupancy = s2_produced_pointer - s2_release;
-  assign entries = queue_count + {3'b0, current_valid};
+  assign entries = queue_count + {4'b0, current_valid};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/peahen_cmp.sv b/rtl/peahen_cmp.sv
--- a/rtl/peahen_cmp.sv	2026-12-23 09:59:53.404162854 +0000
+++ b/rtl/peahen_cmp.sv	2026-12-23 12:24:38.945873426 +0000
@@ -88,6 +88,7 @@
   logic               byte_history_reset;
   logic               byte_keep_error;
   logic               byte_abort;
+  logic               byte_force;
 
   logic               match_valid;
   logic               match_block_end;
@@ -120,6 +121,7 @@
   logic [12:0]        s2_size;
   logic               s2_size_first;
   logic               s2_size_record_end;
+  logic               s2_size_force;
   logic               s2_abort;
 
   logic               out_write;
@@ -141,6 +143,7 @@
   logic               status_realign;
   logic               status_drop;
   logic               ctrl_enable;
+  logic               ctrl_force_scheme2;
 
   // scan chains are stitched after synthesis
   assign scan_out = 20'd0;
@@ -294,6 +297,7 @@
     .fifo_abort(fifo_abort),
     .fifo_history_reset(fifo_history_reset),
     .core_hold(core_hold),
+    .force_scheme2(ctrl_force_scheme2),
     .byte_valid(byte_valid),
     .byte_data(byte_data),
     .byte_block_end(byte_block_end),
@@ -301,6 +305,7 @@
     .byte_history_reset(byte_history_reset),
     .byte_keep_error(byte_keep_error),
     .byte_abort(byte_abort),
+    .byte_force(byte_force),
     .ev_byte(ev_byte),
     .ev_keep_error(ev_keep_error),
     .status_history_reset(status_history_reset)
@@ -364,6 +369,7 @@
     .byte_record_end(byte_record_end),
     .byte_history_reset(byte_history_reset),
     .byte_abort(byte_abort),
+    .byte_force(byte_force),
     .s2_code_valid(s2_code_valid),
     .s2_code(s2_code),
     .s2_code_len(s2_code_len),
@@ -373,6 +379,7 @@
     .s2_size(s2_size),
     .s2_size_first(s2_size_first),
     .s2_size_record_end(s2_size_record_end),
+    .s2_size_force(s2_size_force),
     .s2_abort(s2_abort)
   );
 
@@ -394,6 +401,7 @@
     .s2_code_len(s2_code_len),
     .s2_code_block_end(s2_code_block_end),
     .s2_size(s2_size),
+    .s2_size_force(s2_size_force),
     .s2_abort(s2_abort),
     .out_fifo_free(out_fifo_free),
     .out_write(out_write),
@@ -469,6 +477,7 @@
     .status_drop(status_drop),
     .buf_stop_ack(buf_stop_ack),
     .ctrl_enable(ctrl_enable),
+    .ctrl_force_scheme2(ctrl_force_scheme2),
     .irq_stop(irq_stop),
     .irq_error(irq_error)
   );
diff -ruN a/rtl/scheme2_encoder.sv b/rtl/scheme2_encoder.sv
--- a/rtl/scheme2_encoder.sv	2026-12-23 09:59:53.404162854 +0000
+++ b/rtl/scheme2_encoder.sv	2026-12-23 12:24:38.945969961 +0000
@@ -8,6 +8,7 @@
   input  logic        byte_record_end,
   input  logic        byte_history_reset,
   input  logic        byte_abort,
+  input  logic        byte_force,
 
   output logic        s2_code_valid,
   output logic [22:0] s2_code,
@@ -18,6 +19,7 @@
   output logic [12:0] s2_size,
   output logic        s2_size_first,
   output logic        s2_size_record_end,
+  output logic        s2_size_force,
   output logic        s2_abort
 );
 
@@ -27,6 +29,7 @@
   logic        stage_record_end;
   logic        stage_history_reset;
   logic        stage_abort;
+  logic        stage_force;
   logic        escape;
   logic [12:0] size_count;
   logic [12:0] size_total;
@@ -41,12 +44,14 @@
       stage_record_end <= 1'b0;
       stage_history_reset <= 1'b0;
       stage_abort <= 1'b0;
+      stage_force <= 1'b0;
     end else begin
       stage_valid <= byte_valid;
       stage_block_end <= byte_block_end;
       stage_record_end <= byte_record_end;
       stage_history_reset <= byte_history_reset;
       stage_abort <= byte_abort;
+      stage_force <= byte_force;
       if (byte_valid) begin
         stage_byte <= byte_data;
       end
@@ -98,12 +103,14 @@
       s2_size <= 13'd0;
       s2_size_first <= 1'b0;
       s2_size_record_end <= 1'b0;
+      s2_size_force <= 1'b0;
     end else begin
       s2_size_valid <= stage_valid & stage_block_end;
       if (stage_valid && stage_block_end) begin
         s2_size <= size_total;
         s2_size_first <= first_block | stage_history_reset;
         s2_size_record_end <= stage_record_end;
+        s2_size_force <= stage_force;
       end
     end
   end
diff -ruN a/rtl/unpacker.sv b/rtl/unpacker.sv
--- a/rtl/unpacker.sv	2026-12-23 09:59:53.404162854 +0000
+++ b/rtl/unpacker.sv	2026-12-23 12:24:38.946035890 +0000
@@ -12,6 +12,7 @@
   input  logic        fifo_history_reset,
 
   input  logic        core_hold,
+  input  logic        force_scheme2,
 
   output logic        byte_valid,
   output logic [7:0]  byte_data,
@@ -20,6 +21,7 @@
   output logic        byte_history_reset,
   output logic        byte_keep_error,
   output logic        byte_abort,
+  output logic        byte_force,
 
   output logic        ev_byte,
   output logic        ev_keep_error,
@@ -34,6 +36,7 @@
   logic       record_start;
   logic       history_reset_pending;
   logic       abort_pending;
+  logic       record_force;
 
   // byte presentation
   // The abort marker takes a cycle of its own, so a word of the next record waits behind it.
@@ -49,6 +52,9 @@
   assign byte_history_reset = byte_valid & record_start & history_reset_pending;
   assign byte_keep_error = byte_valid & (lane == 2'd0) & fifo_word_keep_error;
 
+  // The first byte of a record takes FORCE_SCHEME2 directly and the later bytes take the sample made at it, to keep a record from being mixed.
+  assign byte_force = record_start ? force_scheme2 : record_force;
+
   assign ev_byte = byte_valid;
   assign ev_keep_error = byte_keep_error;
   assign status_history_reset = history_reset_pending;
@@ -87,4 +93,13 @@
     end
   end
 
+  // forced scheme sample
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      record_force <= 1'b0;
+    end else if (byte_valid && record_start) begin
+      record_force <= force_scheme2;
+    end
+  end
+
 endmodule
