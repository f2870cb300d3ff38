diff -ruN a/tb/peahen_cmp_tb.sv b/tb/peahen_cmp_tb.sv
--- a/tb/peahen_cmp_tb.sv	2026-12-23 12:27:20.866838710 +0000
+++ b/tb/peahen_cmp_tb.sv	2026-12-23 12:27:20.868033224 +0000
@@ -35,8 +35,13 @@
   localparam int A_SATURATE = 15;
   localparam int A_SLOW = 16;
   localparam int A_DROP_HELD = 17;
+  localparam int A_BUF_MID = 18;
+  localparam int A_LINK_IDLE = 19;
+  localparam int A_CORE_IDLE_FORCED = 20;
+  localparam int A_SWITCH_HELD = 21;
 
   localparam int F_SEG_START = 1;
+  localparam int F_FORCED = 8;
 
   // register map
   localparam logic [7:0] R_CTRL = 8'h00;
@@ -57,6 +62,7 @@
   localparam int S_DROP = 2;
   localparam int S_SCHEME = 3;
   localparam int S_HISTORY_RESET = 4;
+  localparam int C_FORCE_SCHEME2 = 1;
   localparam int I_STOP = 0;
   localparam int I_KEEP_ERROR = 1;
   localparam int I_ABORT = 2;
@@ -189,6 +195,20 @@
   int beat_count = 0;
   int word_count = 0;
 
+  // forms of each record by scheme in force at its start (after a history reset, Scheme 1, Scheme 2) and
+  // setting of CTRL.FORCE_SCHEME2, for the runs that change it
+  localparam int FORMS = 6;
+  logic [79:0] form_table [0:FORMS*MAX_RECORDS];
+  bit forms_on = 0;
+  int form_total = 0;
+  int chosen_off [0:MAX_RECORDS-1];
+  int chosen_words [0:MAX_RECORDS-1];
+  int chosen_form [0:MAX_RECORDS-1];
+
+  function automatic logic [79:0] form_entry(input int r, input int form);
+    return form_table[1 + FORMS * r + form];
+  endfunction
+
   function automatic int rec_action(input int r);
     return int'(record_table[r + 1][127:120]);
   endfunction
@@ -210,6 +230,8 @@
   endfunction
 
   function automatic int rec_words(input int r);
+    if (forms_on)
+      return chosen_words[r];
     return int'(record_table[r + 1][71:56]);
   endfunction
 
@@ -222,9 +244,15 @@
   endfunction
 
   function automatic int rec_word_off(input int r);
+    if (forms_on)
+      return chosen_off[r];
     return int'(record_table[r + 1][19:0]);
   endfunction
 
+  function automatic bit rec_forced(input int r);
+    return (rec_flags(r) & F_FORCED) != 0;
+  endfunction
+
   function automatic int rec_beats(input int r);
     return (rec_bytes(r) + 3) / 4;
   endfunction
@@ -258,10 +286,32 @@
     endcase
   endfunction
 
+  // the case files sit beside the bench's own folder, so that a patched copy reads its own
+  function automatic string case_root();
+    string path;
+    int slashes;
+    int i;
+    path = `__FILE__;
+    slashes = 0;
+    for (i = path.len() - 1; i >= 0; i--)
+      if (path[i] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return path.substr(0, i);
+      end
+    return "";
+  endfunction
+
+  function automatic bit forced_run(input string name);
+    return name == "force_switch" || name == "force_resets" || name == "force_stops" || name == "force_workload" ||
+           name == "short_records";
+  endfunction
+
   task automatic load_cases();
     string base;
     int last;
-    base = {"tests/cases/", test_name};
+    int r;
+    base = {case_root(), "tests/cases/", test_name};
     $readmemh({base, "_records.hex"}, record_table);
     record_count = int'(record_table[0][127:96]);
     beat_count = int'(record_table[0][95:64]);
@@ -277,6 +327,21 @@
       fail("case file does not start a segment");
     if (beat_mem[beat_count - 1][32] !== 1'b1 || word_mem[word_count - 1][33] !== 1'b1)
       fail("case file data incomplete");
+    if (forced_run(test_name)) begin
+      $readmemh({base, "_forms.hex"}, form_table);
+      form_total = int'(form_table[0][23:0]);
+      if (form_total < word_count || form_total > MAX_WORDS || word_mem[form_total - 1][33] !== 1'b1)
+        fail({"no usable case file ", base, "_forms.hex"});
+      for (r = 0; r < record_count; r++) begin
+        chosen_form[r] = -1;
+        rec_setting[r] = -1;
+        chosen_off[r] = int'(record_table[r + 1][19:0]);
+        chosen_words[r] = int'(record_table[r + 1][71:56]);
+        if (form_entry(r, 0)[73] !== 1'b1 && form_entry(r, 2)[73] !== 1'b1 && form_entry(r, 4)[73] !== 1'b1)
+          fail($sformatf("case file has no form of record %0d", r));
+      end
+      forms_on = 1;
+    end
   endtask
 
   // clocks
@@ -424,6 +489,148 @@
   int lat_rec = -1;
   int lat_block = -1;
 
+  // CTRL.FORCE_SCHEME2 as written, each value with the time of the clk_ctl edge that accepted it
+  localparam int WRITES = 4096;
+  longint force_at [0:WRITES-1];
+  bit force_to [0:WRITES-1];
+  int force_writes = 0;
+  int force_changes = 0;
+  bit force_now = 0;
+  longint first_beat_at [0:MAX_RECORDS-1];
+
+  // records on either side of a write that changes the bit, and those that straddle one
+  bit after_due = 0;
+  bit after_mark [0:MAX_RECORDS-1];
+  int before_rec = -1;
+  int seen_before = 0;
+  int seen_after = 0;
+  int seen_between = 0;
+  int between_forced = 0;
+  int between_clear = 0;
+  int between_alike = 0;
+  int records_forced = 0;
+  int records_clear = 0;
+  int records_alike = 0;
+
+  // forms still matching the record at the head of the output, by setting
+  bit form_may [0:1];
+  int form_start = 0;
+  int scheme_after = 0;
+  bit head_straddles = 0;
+  int rec_setting [0:MAX_RECORDS-1];
+
+  function automatic void force_log(input bit value, input longint at);
+    if (force_writes >= WRITES) begin
+      fail("bench: too many writes of CTRL");
+      return;
+    end
+    force_at[force_writes] = at;
+    force_to[force_writes] = value;
+    force_writes++;
+    if (value != force_now) begin
+      force_changes++;
+      after_due = 1;
+      if (before_rec >= 0)
+        seen_before++;
+      before_rec = -1;
+    end
+    force_now = value;
+  endfunction
+
+  // A record whose first beat was accepted after a write follows it, one whose first word was transferred
+  // before it does not, and one in between may follow either value.
+  function automatic void settings_allowed(input longint first_beat, input longint first_word, output bit clear_ok,
+                                           output bit set_ok, output bit straddles);
+    bit prior;
+    bit value;
+    int i;
+    prior = 0;
+    value = 0;
+    clear_ok = 0;
+    set_ok = 0;
+    straddles = 0;
+    for (i = 0; i < force_writes && force_at[i] <= first_word; i++) begin
+      if (force_at[i] < first_beat) begin
+        prior = force_to[i];
+        value = prior;
+      end else begin
+        straddles |= force_to[i] != value;
+        value = force_to[i];
+        if (value)
+          set_ok = 1;
+        else
+          clear_ok = 1;
+      end
+    end
+    if (prior)
+      set_ok = 1;
+    else
+      clear_ok = 1;
+  endfunction
+
+  function automatic bit form_word_is(input int r, input int form, input int pos, input logic [31:0] data,
+                                      input bit last);
+    logic [79:0] entry;
+    logic [39:0] expected;
+    entry = form_entry(r, form);
+    if (entry[73] !== 1'b1 || pos >= int'(entry[39:24]))
+      return 0;
+    expected = word_mem[int'(entry[23:0]) + pos];
+    return data === expected[31:0] && last === expected[32];
+  endfunction
+
+  function automatic void form_choose(input int r, input int form);
+    logic [79:0] entry;
+    entry = form_entry(r, form);
+    chosen_form[r] = form;
+    chosen_off[r] = int'(entry[23:0]);
+    chosen_words[r] = int'(entry[39:24]);
+  endfunction
+
+  // The scheme in force at a record's start follows the earlier records' choices, and the boundary rule
+  // leaves some records free, so each record keeps every allowed form while that form matches its words.
+  function automatic void form_pick(input int r, input logic [31:0] data, input bit last);
+    bit agrees [0:1];
+    int setting;
+    if (head_pos == 0) begin
+      form_start = (rec_flags(r) & F_SEG_START) != 0 ? 0 : scheme_after;
+      settings_allowed(first_beat_at[r], now_ps(), form_may[0], form_may[1], head_straddles);
+      for (setting = 0; setting < 2; setting++)
+        if (form_may[setting] && form_entry(r, 2 * form_start + setting)[73] !== 1'b1)
+          fail($sformatf("bench: no form of record %0d for start %0d and setting %0d", r, form_start, setting));
+      if (head_straddles)
+        seen_between++;
+      else if (after_mark[r])
+        seen_after++;
+      before_rec = head_straddles ? -1 : r;
+    end
+    for (setting = 0; setting < 2; setting++)
+      agrees[setting] = form_may[setting] && form_word_is(r, 2 * form_start + setting, head_pos, data, last);
+    if (agrees[0] || agrees[1]) begin
+      form_may[0] = agrees[0];
+      form_may[1] = agrees[1];
+    end
+    form_choose(r, 2 * form_start + (form_may[0] ? 0 : 1));
+  endfunction
+
+  function automatic void form_settle(input int r);
+    int setting;
+    setting = form_may[0] && form_may[1] ? 2 : int'(form_may[1]);
+    rec_setting[r] = setting;
+    scheme_after = form_entry(r, chosen_form[r])[72] ? 2 : 1;
+    case (setting)
+      0: records_clear++;
+      1: records_forced++;
+      default: records_alike++;
+    endcase
+    if (head_straddles)
+      case (setting)
+        0: between_clear++;
+        1: between_forced++;
+        default: between_alike++;
+      endcase
+  endfunction
+
   function automatic void push_record(input int r);
     queue_rec[q_tail] = r;
     rec_aborted[r] = 0;
@@ -559,6 +766,8 @@
     logic [39:0] expected;
     bit first_of_block;
     r = queue_rec[q_head];
+    if (forms_on)
+      form_pick(r, data, last);
     expected = word_mem[rec_word_off(r) + head_pos];
     first_of_block = head_pos == 0 || word_mem[rec_word_off(r) + head_pos - 1][32];
     if ((data !== expected[31:0] || last !== expected[32]) && !failed && !settling) begin
@@ -583,6 +792,8 @@
     if (head_pos == rec_words(r)) begin
       if (rec_aborted[r])
         fail($sformatf("record %0d was emitted in full although it was cut", r));
+      if (forms_on)
+        form_settle(r);
       q_head++;
       head_pos = 0;
       head_blocks = 0;
@@ -727,6 +938,9 @@
           fail($sformatf("bench plan: record %0d does not match the history resets of the case file", r));
         history_reset_due = 0;
         push_record(r);
+        first_beat_at[r] = now_ps();
+        after_mark[r] = after_due;
+        after_due = 0;
       end
       host_edge_beat[host_edges % RING] = global_beat;
       tally_in_bytes += beat_bytes(global_beat);
@@ -978,6 +1192,8 @@
         irq_enable_shadow = s_axil_wdata[2:0];
         irq_enable_edge = ctl_edges;
       end
+      if (s_axil_awaddr[7:2] == R_CTRL[7:2])
+        force_log(s_axil_wdata[C_FORCE_SCHEME2], now_ps());
     end
     if (ctl_edges >= irq_enable_edge + 2) begin
       if (irq_stop && !irq_enable_shadow[I_STOP])
@@ -1276,6 +1492,7 @@
     in_bytes_exact = 1;
     words_exact = 0;
     aborts_exact = 0;
+    force_log(0, now_ps());
     core_resets++;
   endfunction
 
@@ -2230,7 +2447,7 @@
       fail("beat accepted while CTRL.ENABLE is low");
 
     step = "register writes";
-    axi_write(R_CTRL, 32'hFFFF_FFFF, resp, 1, 4'h0);
+    axi_write(R_CTRL, 32'hFFFF_FFFD, resp, 1, 4'h0);
     if (resp !== OKAY)
       fail("write with no strobes answered with an error");
     reg_check(R_CTRL, 1);
@@ -2595,6 +2812,454 @@
     wait (hold_done);
   endtask
 
+  // forced Scheme 2
+  bit switching = 0;
+  bit switcher_idle = 1;
+
+  task automatic force_set(input bit value);
+    reg_write(R_CTRL, {30'd0, value, 1'b1});
+  endtask
+
+  task automatic force_check(input bit value);
+    reg_check(R_CTRL, {30'd0, value, 1'b1});
+  endtask
+
+  // writes that flip the bit at random points until switching is lowered
+  task automatic switch_series(input real low_ns, input real high_ns);
+    switcher_idle = 0;
+    while (switching) begin
+      #(rand_real(low_ns, high_ns));
+      if (!switching)
+        break;
+      force_set(!force_now);
+    end
+    switcher_idle = 1;
+  endtask
+
+  task automatic switch_stop();
+    switching = 0;
+    wait (switcher_idle);
+  endtask
+
+  // a record sent alone, after the output has gone idle and the bit has been written
+  task automatic record_alone(input int r, input bit value);
+    if (r > 0)
+      wait_done(r - 1);
+    wait_output_idle();
+    force_set(value);
+    force_check(value);
+    send_upto = r + 1;
+    wait_done(r);
+    wait_output_idle();
+    if (rec_setting[r] != int'(value) && rec_setting[r] != 2)
+      fail($sformatf("record %0d sent alone with the bit at %0d was emitted with it at %0d", r, value,
+                     rec_setting[r]));
+    counters_check();
+    status_check_idle();
+  endtask
+
+  function automatic void switch_counts();
+    $display("records by the bit: %0d set, %0d clear, %0d alike in both forms", records_forced, records_clear,
+             records_alike);
+    $display("around %0d changes of the bit: %0d records strictly before, %0d strictly after, %0d in between (%0d set, %0d clear, %0d alike)",
+             force_changes, seen_before, seen_after, seen_between, between_forced, between_clear, between_alike);
+  endfunction
+
+  task automatic run_force_switch();
+    int r;
+    int first;
+    int group_end;
+    int waited;
+    host_gap = 2;
+    host_bubble = 5;
+    tready_mode = 1;
+    tready_pct = 90;
+    enable_host();
+    reg_write(R_IRQ_ENABLE, 7);
+
+    step = "CTRL written with all ones";
+    reg_write(R_CTRL, 32'hFFFF_FFFF);
+    reg_check(R_CTRL, 3);
+    reg_write(R_CTRL, 1);
+    reg_check(R_CTRL, 1);
+
+    step = "bit written with the stream idle";
+    r = 0;
+    while (r < record_count && rec_action(r) == A_GAP) begin
+      record_alone(r, rec_forced(r));
+      r++;
+    end
+    if (records_forced < 3 || records_clear < 3)
+      fail("too few records sent alone with the bit set and clear");
+
+    // the host is slower than the core for the first half, so that records pass in few cycles and fall
+    // wholly between two writes
+    step = "writes in mid-traffic";
+    first = r;
+    while (r < record_count && rec_action(r) != A_SWITCH_HELD)
+      r++;
+    host_gap = 0;
+    host_bubble = 80;
+    switching = 1;
+    fork
+      switch_series(150.0, 4000.0);
+    join_none
+    send_upto = (first + r) / 2;
+    wait_done(send_upto - 1);
+    host_bubble = 5;
+    send_upto = r;
+    wait_done(r - 1);
+    switch_stop();
+
+    while (r < record_count) begin
+      group_end = r + 1;
+      while (group_end < record_count && rec_action(group_end) != A_SWITCH_HELD)
+        group_end++;
+      step = $sformatf("write with clk_buf stopped and the input FIFO full, from record %0d", r);
+      while (host_rec < r) @(core_tick);
+      @(posedge clk_buf);
+      #(DRIVE);
+      buf_stop_req = 1;
+      do @(posedge clk_buf); while (!buf_stop_ack);
+      #(rand_real(0.5, 9.5));
+      buf_run = 0;
+      wait (buf_stopped);
+      send_upto = group_end;
+      waited = 0;
+      while (host_blocked_run < 250) begin
+        @(posedge clk_core);
+        waited++;
+        if (waited > 40000)
+          fail("input FIFO never filled while clk_buf was stopped");
+      end
+      force_set(!force_now);
+      #(rand_real(100.0, 600.0));
+      buf_run = 1;
+      wait (!buf_stopped);
+      repeat (2) @(posedge clk_buf);
+      #(DRIVE);
+      buf_stop_req = 0;
+      do @(posedge clk_buf); while (buf_stop_ack);
+      wait_done(group_end - 1);
+      r = group_end;
+    end
+    wait_output_idle();
+    switch_counts();
+    if (seen_before == 0 || seen_after == 0 || seen_between == 0)
+      fail("a side of the write was never exercised");
+  endtask
+
+  // first cycle after a reset, with CTRL read and written together; the read returns the value from before
+  // the write only when both are accepted in one cycle
+  task automatic first_cycle_ctrl(input bit write_force, input bit before_force);
+    logic [31:0] data;
+    int read_index;
+    int write_index;
+    read_index = ar_count;
+    write_index = aw_count;
+    first_cycle_accesses(R_CTRL, data, R_CTRL, {30'd0, write_force, 1'b1});
+    if (ar_log_edge[read_index % LOG] < aw_log_edge[write_index % LOG] || ar_log_edge[read_index % LOG] ==
+        aw_log_edge[write_index % LOG]) begin
+      if (data[C_FORCE_SCHEME2] != before_force)
+        fail($sformatf("CTRL reads %08h in the first cycle after the reset, FORCE_SCHEME2 %0d expected", data,
+                       before_force));
+    end else if (data[C_FORCE_SCHEME2] != write_force) begin
+      fail($sformatf("CTRL reads %08h after the first write, FORCE_SCHEME2 %0d expected", data, write_force));
+    end
+    if (data[31:2] != 0)
+      fail($sformatf("CTRL reads %08h", data));
+  endtask
+
+  task automatic force_core_mid(input int record);
+    logic [31:0] data;
+    int waited;
+    waited = 0;
+    while (!(q_head < q_tail && queue_rec[q_head] == record && head_pos > 0)) begin
+      @(core_tick);
+      waited++;
+      if (waited > 20000)
+        fail($sformatf("record %0d never reached the output", record));
+    end
+    if (!host_open)
+      fail("bench plan: record no longer open on the host side");
+    if (rec_setting[record - 1] != 1 && rec_setting[record - 1] != 2)
+      fail("bench plan: record before the core reset not forced");
+    #(rand_real(0.5, 30.0));
+    core_reset_assert();
+    #(rand_real(20.0, 200.0));
+    core_reset_release();
+    step = "first cycle after a core reset while forced";
+    first_cycle_accesses(R_CTRL, data, R_IRQ_ENABLE, 7);
+    if (data != 0)
+      fail($sformatf("CTRL reads %08h after the core reset", data));
+    reg_check(R_CTRL, 0);
+    reg_write(R_CTRL, 1);
+  endtask
+
+  task automatic force_drop_mid(input int victim);
+    wait_beats(victim, rec_beats(victim) / 2);
+    #(rand_real(0.3, 7.7));
+    host_reset_assert();
+    #(rand_real(100.0, 300.0));
+    @(posedge clk_host);
+    #(rand_real(0.3, 7.7));
+    clear_of_edges();
+    step = "first cycle after a host reset in mid-record while forced";
+    send_upto = next_allowed(victim);
+    host_reset_release();
+    first_cycle_ctrl(1, 1);
+    force_check(1);
+  endtask
+
+  task automatic force_pulse_after(input int record);
+    wait_done(record);
+    wait_output_idle();
+    #(rand_real(0.0, 50.0));
+    step = "first cycle after a host reset pulse while forced";
+    pulse_host_reset();
+    send_upto = next_allowed(record);
+    first_cycle_ctrl(1, 1);
+    force_check(1);
+  endtask
+
+  task automatic force_link_idle(input int record);
+    wait_done(record);
+    wait_output_idle();
+    #(rand_real(0.0, 50.0));
+    step = "first cycle after a link drop while forced";
+    link_drop(rand_range(0, 1), rand_real(50.0, 300.0));
+    send_upto = next_allowed(record);
+    first_cycle_ctrl(1, 1);
+    force_check(1);
+  endtask
+
+  task automatic force_buf_mid(input int record);
+    int i;
+    int waited;
+    waited = 0;
+    while (!(q_head < q_tail && queue_rec[q_head] == record && head_pos > 0)) begin
+      @(core_tick);
+      waited++;
+      if (waited > 20000)
+        fail($sformatf("record %0d never reached the output", record));
+    end
+    step = "first cycle after a buffer reset while forced";
+    @(posedge clk_buf);
+    #(DRIVE);
+    tready_mode = 2;
+    m_axis_tready = 0;
+    #(rand_real(0.5, 8.0));
+    rst_buf_n = 0;
+    #(rand_real(20.0, 80.0));
+    clear_of_edges();
+    rst_buf_n = 1;
+    buf_pulses++;
+    first_cycle_ctrl(1, 1);
+    tready_mode = 1;
+    step = "buffer resets in mid-record while forced";
+    for (i = 0; i < 8 && !(q_head > 0 && queue_rec[q_head - 1] >= record); i++) begin
+      #(rand_real(100.0, 600.0));
+      if (i % 2 == 0) begin
+        do begin
+          @(posedge clk_buf);
+          #(DRIVE + 0.5);
+        end while (!(m_axis_tvalid && m_axis_tready));
+        #(10.0 - 3.0 - DRIVE - 0.5);
+      end else begin
+        #(rand_real(0.0, 10.0));
+      end
+      buf_reset_pulse(rand_real(0.5, 25.0));
+    end
+    force_check(1);
+  endtask
+
+  task automatic force_core_idle(input int record);
+    wait_done(record);
+    wait_output_idle();
+    status_check_idle();
+    #(rand_real(50.0, 300.0));
+    core_reset_assert();
+    #(rand_real(20.0, 120.0));
+    core_reset_release();
+    send_upto = next_allowed(record);
+    step = "first cycle after a core reset between forced records";
+    first_cycle_ctrl(1, 0);
+    force_check(1);
+  endtask
+
+  task automatic run_force_resets();
+    int r;
+    int pulses_before;
+    host_gap = 2;
+    host_bubble = 5;
+    tready_mode = 1;
+    tready_pct = 90;
+    enable_host();
+    reg_write(R_IRQ_ENABLE, 7);
+    for (r = 0; r < record_count; r++) begin
+      step = $sformatf("record %0d", r);
+      if (rec_forced(r) != force_now) begin
+        if (r > 0)
+          wait_done(r - 1);
+        wait_output_idle();
+        force_set(rec_forced(r));
+        force_check(rec_forced(r));
+      end
+      if (send_upto < r + 1)
+        send_upto = r + 1;
+      case (rec_action(r))
+        A_CORE_MID: force_core_mid(r);
+        A_DROP_MID: force_drop_mid(r);
+        A_PULSE_AFTER: force_pulse_after(r);
+        A_LINK_IDLE: force_link_idle(r);
+        A_BUF_MID: force_buf_mid(r);
+        A_CORE_IDLE_FORCED: force_core_idle(r);
+        default: ;
+      endcase
+    end
+    wait (host_rec >= record_count);
+    wait_output_idle();
+
+    // a record emitted in full follows the planned setting
+    step = "settings after the resets";
+    for (r = 0; r < record_count; r++)
+      if (rec_setting[r] >= 0 && rec_setting[r] != 2 && rec_setting[r] != int'(rec_forced(r)))
+        fail($sformatf("record %0d emitted with the bit at %0d, planned %0d", r, rec_setting[r], rec_forced(r)));
+    $display("records by the bit: %0d set, %0d clear, %0d alike in both forms", records_forced, records_clear,
+             records_alike);
+    if (records_forced < 6 || records_clear < 2)
+      fail("too few forced and plain records around the resets");
+  endtask
+
+  task automatic run_force_stops();
+    int r;
+    int last;
+    longint start;
+    host_gap = 2;
+    host_bubble = 5;
+    tready_mode = 1;
+    tready_pct = 85;
+    enable_host();
+    reg_write(R_IRQ_ENABLE, 7);
+    start = core_edges;
+    switching = 1;
+    fork
+      stop_series(40);
+      switch_series(300.0, 3000.0);
+    join_none
+    r = 0;
+    while (r < record_count) begin
+      last = segment_end(r);
+      step = $sformatf("segment from record %0d", r);
+      send_upto = last + 1;
+      if (rec_action(last) == A_DROP)
+        random_drop(last);
+      else
+        wait_done(last);
+      r = last + 1;
+    end
+    wait (stops_done == 40);
+    switch_stop();
+    wait_output_idle();
+    $display("stop regression: %0d clk_buf stops and %0d link drops in %0d clk_core cycles", stops_done, drops,
+             core_edges - start);
+    switch_counts();
+    if (stops_done < 40 || drops < 40)
+      fail("fewer than 40 stops of each asynchronous clock");
+    if (core_edges - start >= 50000)
+      fail($sformatf("stop regression took %0d clk_core cycles", core_edges - start));
+    if (records_forced < 10 || records_clear < 10)
+      fail("forced and plain records not mixed");
+  endtask
+
+  // throughput over the part where the host is held back by the core, as in the workload
+  task automatic sustained_figure(input string name);
+    real cycles;
+    real rate;
+    if (!sat_t1_set || sat_t2 - sat_t1 < 50000 * core_period)
+      fail("sustained window too short to measure throughput");
+    cycles = real'(sat_t2 - sat_t1) / real'(core_period);
+    rate = 1000.0 * (real'(sat_b2 - sat_b1) - 8.0) / cycles;
+    $display("sustained window %0.3f to %0.3f us: %0d bytes taken in %0.1f clk_core cycles, %0.3f per 1000 at least",
+             real'(sat_t1) / 1.0e6, real'(sat_t2) / 1.0e6, sat_b2 - sat_b1, cycles, rate);
+    $display("FIGURE %s %0d", name, int'(rate));
+  endtask
+
+  task automatic run_force_workload();
+    int r;
+    host_gap = 0;
+    host_bubble = 0;
+    tready_mode = 0;
+    latency_on = 1;
+    step = "bit set before the first record";
+    reg_write(R_CTRL, 3);
+    force_check(1);
+    reg_write(R_IRQ_ENABLE, 7);
+    step = "gapped forced records";
+    r = 0;
+    while (r < record_count && rec_action(r) == A_GAP) begin
+      wait_output_idle();
+      #(rand_real(100.0, 400.0));
+      send_upto = r + 1;
+      wait_done(r);
+      r++;
+    end
+    wait_output_idle();
+    step = "sustained forced records";
+    sat_first = r;
+    sat_on = 1;
+    send_upto = record_count;
+    wait (host_rec >= record_count);
+    sat_on = 0;
+    wait_output_idle();
+    sustained_figure("forced_bytes_per_1000_cycles");
+    if (lat_count < 20 || lat_gapped < 10 || lat_lane3 < 1)
+      fail($sformatf("too few uncontended blocks measured: %0d, %0d gapped, %0d ending in lane 3", lat_count,
+                     lat_gapped, lat_lane3));
+    $display("block latency measured on %0d uncontended blocks (%0d gapped, %0d ending in lane 3), worst %0d in record %0d block %0d",
+             lat_count, lat_gapped, lat_lane3, lat_max, lat_rec, lat_block);
+    $display("FIGURE block_latency_cycles %0d", lat_max);
+    if (records_forced != record_count)
+      fail($sformatf("%0d of %0d records emitted forced", records_forced, record_count));
+  endtask
+
+  // +unforced leaves the bit clear, for a design without it
+  task automatic run_short_records();
+    int r;
+    int last;
+    bit unforced;
+    unforced = $test$plusargs("unforced");
+    host_gap = 0;
+    host_bubble = 0;
+    tready_mode = 0;
+    enable_host();
+    reg_write(R_IRQ_ENABLE, 7);
+    step = "short records behind full blocks";
+    sat_first = 0;
+    sat_on = 1;
+    r = 0;
+    while (r < record_count) begin
+      last = r;
+      while (last + 1 < record_count && rec_forced(last + 1) == rec_forced(r))
+        last++;
+      if (!unforced && rec_forced(r) != force_now) begin
+        send_upto = r;
+        while (host_rec < r) @(host_tick);
+        force_set(rec_forced(r));
+      end
+      send_upto = last + 1;
+      r = last + 1;
+    end
+    wait (host_rec >= record_count);
+    sat_on = 0;
+    wait_output_idle();
+    sustained_figure("short_records_bytes_per_1000_cycles");
+    $display("records by the bit: %0d set, %0d clear, %0d alike in both forms", records_forced, records_clear,
+             records_alike);
+    if (unforced ? records_forced != 0 : records_forced < record_count / 4)
+      fail($sformatf("%0d records emitted forced", records_forced));
+  endtask
+
   initial begin : main
     int seed;
     if ($value$plusargs("seed=%d", seed))
@@ -2603,6 +3268,8 @@
       test_name = "workload";
     load_cases();
     watchdog_ns = test_name == "workload" ? 4000000.0 : 1000000.0;
+    if (test_name == "force_workload" || test_name == "short_records" || test_name == "force_switch")
+      watchdog_ns = 3000000.0;
     fork
       begin
         #(watchdog_ns);
@@ -2618,6 +3285,11 @@
       "buf_reset": run_buf_reset();
       "registers": run_registers();
       "format": run_format();
+      "force_switch": run_force_switch();
+      "force_resets": run_force_resets();
+      "force_stops": run_force_stops();
+      "force_workload": run_force_workload();
+      "short_records": run_short_records();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-23 12:27:20.866896397 +0000
+++ b/tests/gen_cases.py	2026-12-23 12:27:20.868128307 +0000
@@ -40,11 +40,16 @@
 SATURATE = 15
 SLOW = 16
 DROP_HELD = 17
+BUF_MID = 18
+LINK_IDLE = 19
+CORE_IDLE_FORCED = 20
+SWITCH_HELD = 21
 
 # record flags
 SEG_START = 0x01
 KEEP_ERROR = 0x02
 LAST_SCHEME2 = 0x04
+FORCED = 0x08
 
 VOCABULARY = (
     "the tape drive writes each record in blocks of compressed data while the host keeps "
@@ -55,11 +60,12 @@
 
 
 class Record:
-    def __init__(self, data, action=NONE, param=0, keeps=None):
+    def __init__(self, data, action=NONE, param=0, keeps=None, forced=False):
         self.data = bytes(data)
         self.action = action
         self.param = param
         self.keeps = dict(keeps or {})
+        self.forced = forced
         if not self.data:
             raise ValueError("empty record")
         beats = (len(self.data) + 3) // 4
@@ -143,7 +149,11 @@
     words = []
     for segment in segments:
         datas = [record.data for record in segment]
-        blocks = sldc.encode_blocks(datas, window_depth=WINDOW_DEPTH)
+        plan = [record.forced for record in segment]
+        if any(plan):
+            blocks = sldc.encode_blocks(datas, window_depth=WINDOW_DEPTH, forced=plan)
+        else:
+            blocks = sldc.encode_blocks(datas, window_depth=WINDOW_DEPTH)
         per_record = sldc.blocks_to_words(blocks, len(datas))
         expect = [[] for _ in segment]
         pending = ""
@@ -169,6 +179,8 @@
                 flags |= KEEP_ERROR
             if own[-1].scheme == 2:
                 flags |= LAST_SCHEME2
+            if record.forced:
+                flags |= FORCED
             table.append(dict(action=record.action, param=record.param, flags=flags,
                               blocks=len(own), expanded=sum(block.scheme == 2 for block in own),
                               words=len(expect[index]), bytes=len(record.data),
@@ -183,8 +195,133 @@
     return table, beats, words
 
 
-def write_run(name, segments):
+def record_forms(segment):
+    """Each record's words for every scheme that can be in force at its start and either setting of the bit.
+
+    Returns one dict per record, keyed by (start, forced), where start is None after a history reset.
+    """
+    datas = [record.data for record in segment]
+    history = b"".join(datas)
+    occurrences = {value: [] for value in range(256)}
+    for position, byte in enumerate(history):
+        occurrences[byte].append(position)
+
+    result = []
+    starts = [None]
+    base = 0
+    for data in datas:
+        pairs = []
+        for offset in range(0, len(data), sldc.BLOCK_BYTES):
+            start = base + offset
+            end = base + min(offset + sldc.BLOCK_BYTES, len(data))
+            pairs.append((sldc.scheme1_bits(history, occurrences, start, end, WINDOW_DEPTH),
+                          sldc.scheme2_bits(history[start:end])))
+        forms = {}
+        for start in starts:
+            for forced in (False, True):
+                in_force = start
+                pending = ""
+                sent = 0
+                words = []
+                for number, (form1, form2) in enumerate(pairs):
+                    scheme = 2 if forced else sldc.choose_scheme(len(form1), len(form2), in_force)
+                    if in_force is None:
+                        control = f"Reset {scheme}"
+                    elif scheme != in_force:
+                        control = f"Scheme {scheme}"
+                    else:
+                        control = None
+                    in_force = scheme
+                    bits = sldc.control_symbol(control) if control else ""
+                    bits += form1 if scheme == 1 else form2
+                    record_end = number == len(pairs) - 1
+                    if record_end:
+                        bits += sldc.control_symbol("End of Record")
+                        bits += "0" * (-(sent + len(bits)) % 32)
+                    sent += len(bits)
+                    pending += bits
+                    whole = len(pending) - len(pending) % 32
+                    cuts = [pending[i:i + 32] for i in range(0, whole, 32)]
+                    pending = pending[whole:]
+                    for index, cut in enumerate(cuts):
+                        final = index == len(cuts) - 1
+                        words.append((int(cut, 2), final, final and record_end, scheme == 2))
+                assert not pending
+                blocks = len(pairs)
+                expanded = sum(word[1] and word[3] for word in words)
+                forms[(start, forced)] = dict(words=words, blocks=blocks, expanded=expanded, end=in_force)
+        result.append(forms)
+        starts = sorted({form["end"] for form in forms.values()})
+        base += len(data)
+    return result
+
+
+def follow(forms, plan):
+    """Words of each record along one choice of settings."""
+    start = None
+    path = []
+    for form, forced in zip(forms, plan):
+        chosen = form[(start, forced)]
+        path.append(chosen["words"])
+        start = chosen["end"]
+    return path
+
+
+def write_forms(name, segments, table, words):
+    """Alternative forms of each record behind the planned ones, for a bench that follows the bit."""
+    extra = []
+    lines = []
+    number = 0
+    for segment in segments:
+        forms = record_forms(segment)
+        datas = [record.data for record in segment]
+        plan = [record.forced for record in segment]
+
+        # the forms must agree with the model along the planned choice and along both uniform ones
+        for choice in (plan, [False] * len(segment), [True] * len(segment)):
+            if any(choice):
+                model_words = sldc.encode_segment(datas, window_depth=WINDOW_DEPTH, forced=choice)
+            else:
+                model_words = sldc.encode_segment(datas, window_depth=WINDOW_DEPTH)
+            assert [[word[:3] for word in record] for record in follow(forms, choice)] == model_words, \
+                f"{name}: record forms differ from the model"
+
+        for index, form in enumerate(forms):
+            entry = table[number + index]
+            planned = words[entry["word_off"]:entry["word_off"] + entry["words"]]
+            known = {tuple(planned): entry["word_off"]}
+            for start in (None, 1, 2):
+                for forced in (False, True):
+                    chosen = form.get((start, forced))
+                    if chosen is None:
+                        lines.append(0)
+                        continue
+                    key = tuple(chosen["words"])
+                    if key not in known:
+                        known[key] = len(words) + len(extra)
+                        extra.extend(chosen["words"])
+                    value = 1 << 73 | int(chosen["end"] == 2) << 72 | chosen["expanded"] << 56
+                    value |= chosen["blocks"] << 40 | len(key) << 24 | known[key]
+                    lines.append(value)
+        number += len(segment)
+    assert len(words) + len(extra) < 1 << 24
+    path = os.path.join(CASES, name)
+
+    # one line per record and start (after a history reset, Scheme 1, Scheme 2) and setting (clear, set):
+    # valid, ends in Scheme 2, blocks in Scheme 2, blocks, words, first word
+    with open(path + "_forms.hex", "w") as out:
+        out.write(HEADER + "\n")
+        out.write(f"{len(words) + len(extra):020x}\n")
+        for value in lines:
+            out.write(f"{value:020x}\n")
+    return extra
+
+
+def write_run(name, segments, forms=False):
     table, beats, words = encode(segments)
+    planned = len(words)
+    if forms:
+        words = words + write_forms(name, segments, table, words)
     for field, width in (("beat_off", 20), ("word_off", 20), ("bytes", 16), ("words", 16),
                          ("blocks", 16), ("expanded", 16)):
         largest = max(entry[field] for entry in table)
@@ -195,7 +332,7 @@
     # blocks, blocks in Scheme 2, words, bytes, first beat, first word
     with open(path + "_records.hex", "w") as out:
         out.write(HEADER + "\n")
-        out.write(f"{len(table):08x}{len(beats):08x}{len(words):08x}{len(segments):08x}\n")
+        out.write(f"{len(table):08x}{len(beats):08x}{planned:08x}{len(segments):08x}\n")
         for entry in table:
             value = entry["action"] << 120 | entry["param"] << 112 | entry["flags"] << 104
             value |= entry["blocks"] << 88 | entry["expanded"] << 72 | entry["words"] << 56
@@ -432,16 +569,114 @@
     return segments
 
 
+# runs of CTRL.FORCE_SCHEME2, whose records the bench checks against every form that the bit allows
+
+def compressible(rng, length):
+    return rng.choice((text_bytes, run_bytes))(rng, length)
+
+
+def force_switch(rng):
+    records = []
+    for number, length in enumerate((300, 40, 1100, 700, 200, 513, 64, 1500, 90, 16)):
+        records.append(Record(compressible(rng, length), GAP, forced=number % 2 == 0))
+    for _ in range(150):
+        records.append(Record(mixed_bytes(rng, rng.randrange(16, 600))))
+
+    # short records behind a stopped clk_buf, enough to fill the output FIFO and then the input FIFO
+    for _ in range(3):
+        records.append(Record(text_bytes(rng, rng.randrange(16, 48)), SWITCH_HELD))
+        for _ in range(120):
+            records.append(Record(compressible(rng, rng.randrange(16, 48))))
+    for length in (300, 40, 700):
+        records.append(Record(text_bytes(rng, length)))
+    return [records]
+
+
+def force_resets(rng):
+    return [
+        [Record(text_bytes(rng, 300), forced=True), Record(mixed_bytes(rng, 3000), CORE_MID, forced=True)],
+        [Record(text_bytes(rng, 200)), Record(text_bytes(rng, 300)), Record(text_bytes(rng, 400), forced=True),
+         Record(text_bytes(rng, 900), DROP_MID, forced=True)],
+        [Record(text_bytes(rng, 300), forced=True), Record(text_bytes(rng, 200), PULSE_AFTER, forced=True)],
+        [Record(text_bytes(rng, 250), forced=True), Record(run_bytes(rng, 150), LINK_IDLE, forced=True)],
+        [Record(text_bytes(rng, 300), forced=True), Record(mixed_bytes(rng, 3000), BUF_MID, forced=True),
+         Record(text_bytes(rng, 200), CORE_IDLE_FORCED, forced=True)],
+        [Record(text_bytes(rng, 300), forced=True), Record(text_bytes(rng, 200)), Record(run_bytes(rng, 100))],
+    ]
+
+
+def force_stops(rng):
+    segments = []
+    for _ in range(40):
+        segment = []
+        for _ in range(rng.randrange(1, 3)):
+            if rng.random() < 0.12:
+                segment.append(Record(random_bytes(rng, 528)))
+            else:
+                segment.append(Record(mixed_bytes(rng, rng.randrange(16, 420))))
+        segment.append(Record(mixed_bytes(rng, rng.randrange(16, 420)), DROP))
+        segments.append(segment)
+    segments.append([Record(mixed_bytes(rng, length)) for length in (300, 528, 77, 1030)])
+    return segments
+
+
+def force_workload(rng):
+    gapped = [Record(bytes([0xFF]) * 512, GAP), Record(bytes(512), GAP), Record(bytes([0xFF]) * 600, GAP)]
+    gapped.append(Record(text_bytes(rng, 200) + b"ABCD" + text_bytes(rng, 60), GAP))
+    gapped.append(Record(b"ABCD", GAP))
+    for length in (16, 17, 18, 19, 20, 31, 64, 100, 512, 513, 700, 1024, 1027):
+        gapped.append(Record(mixed_bytes(rng, length), GAP))
+    gapped.append(Record(bytes([0xFF]) * 1024, GAP))
+    gapped.append(Record(bytes(1536), GAP))
+
+    sustained = []
+    for number in range(180):
+        kind = number % 3
+        if kind == 0:
+            data = bytes([0xFF]) * 512
+        elif kind == 1:
+            data = bytes(512)
+        else:
+            data = mixed_bytes(rng, rng.randrange(16, 1100))
+        sustained.append(Record(data, SATURATE))
+    records = gapped + sustained
+    for record in records:
+        record.forced = True
+    return [records]
+
+
+def short_records(rng):
+    records = []
+    for number in range(96):
+        forced = number % 4 in (1, 2)
+        length = 1024 if number % 7 == 3 else 512
+        if forced:
+            data = compressible(rng, length)
+        else:
+            data = random_bytes(rng, length)
+        records.append(Record(data, SATURATE, forced=forced))
+        for _ in range(rng.randrange(6, 15)):
+            records.append(Record(mixed_bytes(rng, rng.randrange(16, 43)), SATURATE, forced=forced))
+    return [records]
+
+
 def main():
     os.makedirs(CASES, exist_ok=True)
     runs = (("workload", workload, 101), ("stops", stops, 102), ("core_reset", core_reset, 103),
             ("host_reset", host_reset, 104), ("buf_reset", buf_reset, 105),
             ("registers", registers, 106), ("format", format_cases, 107))
+    forced_runs = (("force_switch", force_switch, 108), ("force_resets", force_resets, 109),
+                   ("force_stops", force_stops, 110), ("force_workload", force_workload, 111),
+                   ("short_records", short_records, 112))
     only = set(sys.argv[1:])
     for name, build, seed in runs:
         if only and name not in only:
             continue
         write_run(name, build(random.Random(seed)))
+    for name, build, seed in forced_runs:
+        if only and name not in only:
+            continue
+        write_run(name, build(random.Random(seed)), forms=True)
 
 
 if __name__ == "__main__":
