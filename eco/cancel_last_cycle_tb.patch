# ============================================================================
# cancel_last_cycle_tb.patch
# Host writes granted in a step's last cycle
# ============================================================================

--- a/tb/goshenite_tb.sv
+++ b/tb/goshenite_tb.sv
@@ -1147,6 +1147,8 @@
       end
     join
 
+    test_last_cycle_writes(spare, idle_wait);
+    test_floored_last_cycle_writes(spare);
     finish_case();
     checked = $sformatf("%s; replay of %s with %0d stalled cycles: %s, %0d case reads skipped",
                         checked, case_name, stall_cycles, stream_summary(), skipped_reads);
@@ -1154,6 +1156,567 @@
   endtask
 
   // ==========================================================================
+  // Test: host writes granted in the last cycle of a step
+  // ==========================================================================
+
+  localparam int STORE_ROWS   = 16;
+  localparam int SEARCH_ROW   = 5;
+  localparam int SEARCH_GAP   = 4;
+  localparam int SEARCH_READS = 24;
+  localparam int WRITE_LEAD   = 4;
+  localparam int WRITTEN_ROW  = 9;
+
+  logic [23:0] previous_entries [STORE_ROWS][2];
+  logic [23:0] stored_entries   [STORE_ROWS][2];
+  realtime     reference_edge;
+
+  // Replays the case's first burst on another channel. That channel still
+  // holds its reset subspace, so its output is the case's first output
+  // burst with the channel changed.
+  task automatic replay_first_burst(input int channel);
+    logic aborted;
+    for (int beat = 0; beat < BURST_BEATS; beat++) begin
+      expect_mem[expect_count + beat]        = expect_mem[beat];
+      expect_mem[expect_count + beat][71:68] = 4'(channel);
+    end
+    expect_count = expect_count + BURST_BEATS;
+    for (int line = 0; line < 128; line++)
+      drive_beat(int'(stim_mem[line][91:76]), stim_mem[line][68], 4'(channel), stim_mem[line][63:0], aborted);
+  endtask
+
+  // Access starts are counted in fabric cycles from the first fabric edge
+  // after the burst's last beat.
+  task automatic wait_last_beat(input int bursts);
+    wait (output_bursts >= bursts);
+    @(posedge fabric_clk);
+    reference_edge = $realtime;
+  endtask
+
+  task automatic read_entries(input int channel, output logic [23:0] entries [STORE_ROWS][2]);
+    logic [31:0] data;
+    int          status;
+    for (int row = 0; row < STORE_ROWS; row++) begin
+      for (int column = 0; column < 2; column++) begin
+        host_read(window_address(channel, row, column), data, status);
+        if (status != OKAY)
+          fail($sformatf("read of channel %0d row %0d column %0d gave ERROR", channel, row, column));
+        entries[row][column] = data[23:0];
+      end
+    end
+  endtask
+
+  // Every entry must be the stored one, except the written entry where the
+  // write is performed.
+  task automatic check_entries(input int channel, input int column, input logic [23:0] value,
+                               input logic performed, input string what);
+    logic [23:0] entries [STORE_ROWS][2];
+    logic [23:0] expected;
+    read_entries(channel, entries);
+    for (int row = 0; row < STORE_ROWS; row++) begin
+      for (int entry_column = 0; entry_column < 2; entry_column++) begin
+        expected = stored_entries[row][entry_column];
+        if (performed && row == WRITTEN_ROW && entry_column == column)
+          expected = value;
+        if (entries[row][entry_column] !== expected)
+          fail($sformatf("%s: channel %0d row %0d column %0d reads %h, expected %h (stored %h, previous %h)",
+                         what, channel, row, entry_column, entries[row][entry_column], expected,
+                         stored_entries[row][entry_column], previous_entries[row][entry_column]));
+      end
+    end
+  endtask
+
+  function automatic logic same_time(input realtime first, input realtime second);
+    return first - second < 0.01 && second - first < 0.01;
+  endfunction
+
+  // Where the probe is bound, the macro must see the 16 store writes of the
+  // channel in consecutive cycles and, for a performed write, the host's
+  // write of its one column in the next cycle, the step's last cycle.
+  function automatic string check_macro_writes(input int channel, input int column, input logic performed,
+                                               input string what);
+    int      last;
+    int      first;
+    realtime start;
+    if (!proj_ram_count::bound)
+      return "";
+    last  = proj_ram_count::write_time.size() - 1;
+    first = last - STORE_ROWS + 1 - int'(performed);
+    if (first < 0) begin
+      fail($sformatf("%s: %0d projector RAM writes seen, too few for the store", what, last + 1));
+      return "";
+    end
+
+    // Last write
+    start = proj_ram_count::write_time[first];
+    if (performed) begin
+      if (proj_ram_count::write_address[last] != 16 * channel + WRITTEN_ROW
+          || proj_ram_count::write_columns[last] != 2'(1 << column)
+          || !same_time(proj_ram_count::write_time[last], start + STORE_ROWS * core_period)) begin
+        fail($sformatf("%s: last projector RAM write at address %0d, columns %b, %0.1f ns after the store began, is not the host's in the cycle after the store",
+                       what, proj_ram_count::write_address[last], proj_ram_count::write_columns[last],
+                       proj_ram_count::write_time[last] - start));
+        return "";
+      end
+    end else if (proj_ram_count::write_address[last] != 16 * channel + STORE_ROWS - 1
+                 || proj_ram_count::write_columns[last] != 2'b11) begin
+      fail($sformatf("%s: projector RAM write at address %0d, columns %b, after the store of channel %0d, where nothing is written",
+                     what, proj_ram_count::write_address[last], proj_ram_count::write_columns[last], channel));
+      return "";
+    end
+
+    // Store rows
+    for (int row = 0; row < STORE_ROWS; row++) begin
+      if (proj_ram_count::write_address[first + row] != 16 * channel + row
+          || proj_ram_count::write_columns[first + row] != 2'b11
+          || !same_time(proj_ram_count::write_time[first + row], start + row * core_period)) begin
+        fail($sformatf("%s: projector RAM write at address %0d, columns %b, %0.1f ns after the first, is not row %0d of the store",
+                       what, proj_ram_count::write_address[first + row], proj_ram_count::write_columns[first + row],
+                       proj_ram_count::write_time[first + row] - start, row));
+        return "";
+      end
+    end
+    if (performed)
+      return $sformatf(", macro write of channel %0d column %0d in the cycle after its store", channel, column);
+    return $sformatf(", no macro write after the store of channel %0d", channel);
+  endfunction
+
+  task automatic test_last_cycle_writes(input int spare, input int idle_write_wait);
+    int          channels [3];
+    int          found;
+    int          status;
+    int          bursts;
+    int          idle_read_wait;
+    int          search_start [SEARCH_READS];
+    int          search_wait  [SEARCH_READS];
+    int          first_new;
+    int          write_start;
+    int          bound;
+    int          write_wait [2];
+    int          changed;
+    logic [31:0] data;
+    logic [23:0] values [2];
+    string       macro_text;
+    string       column_1_text;
+
+    // Three channels that neither the case nor the race above has written
+    found = 0;
+    for (int channel = spare - 1; channel >= 0 && found < 3; channel--) begin
+      if (!case_channels[channel]) begin
+        channels[found] = channel;
+        found = found + 1;
+      end
+    end
+    if (found < 3) begin
+      fail("fewer than three channels left for the last-cycle writes");
+      return;
+    end
+    for (int line = 0; line < 128; line++) begin
+      if (stim_mem[line][95:92] != 4'd1 || stim_mem[line][67:64] != stim_mem[0][67:64]
+          || stim_mem[line][68] != (line == 127)) begin
+        fail($sformatf("case %s does not open with a burst, so it cannot be replayed", case_name));
+        return;
+      end
+    end
+    if (expect_count + 3 * BURST_BEATS > EXPECT_DEPTH || expect_count < BURST_BEATS) begin
+      fail($sformatf("case %s leaves no room for three replayed bursts", case_name));
+      return;
+    end
+    values[0] = 24'hA5C3E1;
+    values[1] = 24'h3C5A69;
+    bound = idle_write_wait + int'($ceil(16.0 * core_period / fabric_period)) + 1;
+
+    // Entries before the step, and a read with the tracker idle
+    read_entries(channels[0], previous_entries);
+    bus_acquire();
+    ahb_transfer(1'b0, window_address(channels[0], SEARCH_ROW, 0), 32'h0, 3'd2, data, status, idle_read_wait);
+    bus_release();
+
+    // Store window of a clean step, found by reads of one entry from the
+    // last beat on. A read granted after the store returns the stored value,
+    // and a read that arrived in the window waited for it.
+    bursts = output_bursts + 1;
+    replay_first_burst(channels[0]);
+    wait_last_beat(bursts);
+    first_new = -1;
+    bus_acquire();
+    for (int search = 0; search < SEARCH_READS && first_new < 0; search++) begin
+      search_start[search] = int'(($realtime - reference_edge) / fabric_period);
+      ahb_transfer(1'b0, window_address(channels[0], SEARCH_ROW, 0), 32'h0, 3'd2, data, status, search_wait[search]);
+      if (status != OKAY)
+        fail($sformatf("store window read %0d gave ERROR", search));
+      if (data[23:0] != previous_entries[SEARCH_ROW][0])
+        first_new = search;
+      repeat (SEARCH_GAP) @(posedge fabric_clk);
+    end
+    bus_release();
+    host_poll(ADDR_BUSY, 32'h1 << channels[0], 32'h0, "end of the reference step");
+    read_entries(channels[0], stored_entries);
+    changed = 0;
+    for (int row = 0; row < STORE_ROWS; row++)
+      for (int column = 0; column < 2; column++)
+        changed = changed + int'(stored_entries[row][column] != previous_entries[row][column]);
+    if (changed == 0)
+      fail($sformatf("step on channel %0d stored its previous subspace", channels[0]));
+    if (first_new <= 0) begin
+      fail($sformatf("store window not bracketed by %0d reads after the last beat (first new read %0d)",
+                     SEARCH_READS, first_new));
+      return;
+    end
+
+    // The write is aimed to arrive about eight core cycles before the window
+    // closes. A read that waited shows where it closes, and otherwise it
+    // closed between the last read of the previous value and the first read
+    // of the stored one.
+    if (search_wait[first_new] > idle_read_wait)
+      write_start = search_start[first_new] + search_wait[first_new] - idle_read_wait - WRITE_LEAD;
+    else
+      write_start = (search_start[first_new - 1] + search_start[first_new]) / 2;
+    if (write_start < 0) begin
+      fail($sformatf("store window closed %0d fabric cycles after the last beat, too early to aim a write at",
+                     write_start + WRITE_LEAD));
+      return;
+    end
+
+    // One write in the last cycle of a step on each column
+    for (int column = 0; column < 2; column++) begin
+      int   channel;
+      logic performed;
+      channel   = channels[column + 1];
+      performed = column < rank;
+      bursts    = output_bursts + 1;
+      replay_first_burst(channel);
+      wait_last_beat(bursts);
+      repeat (write_start) @(posedge fabric_clk);
+      bus_acquire();
+      ahb_transfer(1'b1, window_address(channel, WRITTEN_ROW, column), {8'h00, values[column]}, 3'd2,
+                   data, status, write_wait[column]);
+      bus_release();
+      if (status != OKAY)
+        fail($sformatf("last-cycle write to channel %0d column %0d gave ERROR", channel, column));
+      if (write_wait[column] < idle_write_wait + 2 || write_wait[column] > bound)
+        fail($sformatf("write to channel %0d column %0d, %0d fabric cycles after the last beat, waited %0d fabric cycles where a wait for the store window takes %0d to %0d",
+                       channel, column, write_start, write_wait[column], idle_write_wait + 2, bound));
+      host_poll(ADDR_BUSY, 32'h1 << channel, 32'h0, "end of the step with a last-cycle write");
+      host_check(ADDR_CANCEL, 32'hFFFFFFFF, 32'h0,
+                 $sformatf("CANCEL after a write to column %0d granted in the step's last cycle", column));
+
+      // Cleared, so that the next column's check stands alone
+      host_write(ADDR_CANCEL, 32'hFFFF, status);
+      check_entries(channel, column, values[column], performed,
+                    $sformatf("entries after a write to column %0d in the step's last cycle", column));
+      macro_text = {macro_text, check_macro_writes(channel, column, performed,
+                    $sformatf("write to column %0d in the step's last cycle", column))};
+    end
+
+    column_1_text = rank == 2 ? "written" : "not written";
+    checked = {checked, $sformatf("; store window of channel %0d closed by read %0d, started %0d fabric cycles after the last beat (waits %0d, idle %0d), %0d of 32 entries stored anew; writes started %0d fabric cycles after the last beat on channels %0d and %0d (columns 0 and 1) waited %0d and %0d fabric cycles (idle %0d, bound %0d), CANCEL clear, other entries stored, column 1 %s%s",
+                                  channels[0], first_new, search_start[first_new], search_wait[first_new],
+                                  idle_read_wait, changed, write_start, channels[1], channels[2],
+                                  write_wait[0], write_wait[1], idle_write_wait, bound,
+                                  column_1_text, macro_text)};
+  endtask
+
+  // ==========================================================================
+  // Test: host writes granted in the last cycle of a floored step
+  // ==========================================================================
+
+  localparam int BEAT_IDLE    = 16;
+  localparam int FLOOR_READS  = 64;
+  localparam int FLOOR_SLACK  = 4;
+  localparam int FLOOR_PROBES = 10;
+  localparam int FLOOR_GAP    = 16;
+
+  realtime     floor_start_edge;
+  realtime     floor_write_edge;
+  realtime     floor_free_delay;
+  int          floor_bursts;
+  logic [23:0] floor_entries [STORE_ROWS][2];
+
+  // An all-zero burst floors the step whatever the subspace, because W = R U
+  // is zero, and its projected burst is zero with exponent 15. Offsets are
+  // counted in fabric cycles from the edge before the burst, and the burst
+  // starts delay core cycles after that edge.
+  task automatic zero_burst(input int channel, input int delay);
+    logic aborted;
+    for (int beat = 0; beat < BURST_BEATS; beat++) begin
+      expect_mem[expect_count + beat]        = '0;
+      expect_mem[expect_count + beat][72]    = beat == BURST_BEATS - 1;
+      expect_mem[expect_count + beat][71:64] = {4'(channel), 4'd15};
+    end
+    expect_count = expect_count + BURST_BEATS;
+    floor_bursts = output_bursts + 1;
+    @(posedge fabric_clk);
+    floor_start_edge = $realtime;
+    repeat (delay) @(posedge core_clk);
+    for (int line = 0; line < 128; line++)
+      drive_beat(BEAT_IDLE, line == 127, 4'(channel), 64'h0, aborted);
+  endtask
+
+  task automatic wait_floor_offset(input int offset, input string what);
+    int elapsed;
+    @(posedge fabric_clk);
+    elapsed = int'(($realtime - floor_start_edge) / fabric_period);
+    if (elapsed > offset)
+      fail($sformatf("%s: the burst took %0d fabric cycles, past the start at %0d", what, elapsed, offset));
+    repeat (offset - elapsed) @(posedge fabric_clk);
+  endtask
+
+  // A read never cancels, so CANCEL must stay clear after every zero burst.
+  task automatic end_zero_step(input int channel, input string what);
+    int status;
+    wait (output_bursts >= floor_bursts);
+    host_poll(ADDR_BUSY, 32'h1 << channel, 32'h0, {"end of the step after ", what});
+    host_check(ADDR_CANCEL, 32'hFFFFFFFF, 32'h0, {"CANCEL after ", what});
+    host_check(ADDR_FLOOR, 32'h1 << channel, 32'h1 << channel, {"FLOOR after ", what});
+    host_write(ADDR_CANCEL, 32'hFFFF, status);
+    host_write(ADDR_FLOOR, 32'h1 << channel, status);
+  endtask
+
+  task automatic floor_read(input int channel, input int delay, input int offset, output logic set);
+    logic [31:0] data;
+    int          status;
+    int          wait_cycles;
+    string       what;
+    what = $sformatf("a FLOOR read %0d fabric cycles after a zero burst %0d core cycles late", offset, delay);
+    zero_burst(channel, delay);
+    wait_floor_offset(offset, what);
+    bus_acquire();
+    ahb_transfer(1'b0, ADDR_FLOOR, 32'h0, 3'd2, data, status, wait_cycles);
+    bus_release();
+    if (status != OKAY)
+      fail($sformatf("%s gave ERROR", what));
+    set = data[channel];
+    end_zero_step(channel, what);
+  endtask
+
+  task automatic check_floor_entries(input int channel, input string what);
+    logic [23:0] entries [STORE_ROWS][2];
+    read_entries(channel, entries);
+    for (int row = 0; row < STORE_ROWS; row++) begin
+      for (int column = 0; column < 2; column++) begin
+        if (entries[row][column] !== floor_entries[row][column])
+          fail($sformatf("%s: channel %0d row %0d column %0d reads %h, expected %h",
+                         what, channel, row, column, entries[row][column], floor_entries[row][column]));
+      end
+    end
+  endtask
+
+  // Where the probe is bound, the macro must see the write to the free RAM
+  // and then the host's performed writes alone, because a floored step
+  // stores nothing. A performed write must reach the macro as long after its
+  // start as the write to the free RAM did.
+  function automatic string check_floor_macro_writes(input int channel, input int column, input string what);
+    int       tail;
+    int       last;
+    int       addresses [3];
+    bit [1:0] columns   [3];
+    if (!proj_ram_count::bound)
+      return "";
+    addresses[0] = 16 * channel;
+    columns[0]   = 2'b01;
+    addresses[1] = 16 * channel + WRITTEN_ROW;
+    columns[1]   = 2'b01;
+    addresses[2] = 16 * channel + WRITTEN_ROW;
+    columns[2]   = 2'b10;
+    tail = column == 1 && rank == 2 ? 3 : 2;
+    last = proj_ram_count::write_time.size() - 1;
+    if (last + 1 < tail) begin
+      fail($sformatf("%s: %0d projector RAM writes seen, too few for the set-up", what, last + 1));
+      return "";
+    end
+    for (int index = 0; index < tail; index++) begin
+      int logged;
+      logged = last - tail + 1 + index;
+      if (proj_ram_count::write_address[logged] != addresses[index]
+          || proj_ram_count::write_columns[logged] != columns[index]) begin
+        fail($sformatf("%s: projector RAM write %0d from the end at address %0d, columns %b, where address %0d, columns %b was due",
+                       what, tail - index, proj_ram_count::write_address[logged],
+                       proj_ram_count::write_columns[logged], addresses[index], columns[index]));
+        return "";
+      end
+    end
+    if (column < rank) begin
+      if (proj_ram_count::write_time[last] < floor_start_edge) begin
+        fail($sformatf("%s: no projector RAM write during the burst", what));
+        return "";
+      end
+      if (!same_time(proj_ram_count::write_time[last] - floor_write_edge, floor_free_delay)) begin
+        fail($sformatf("%s: the write reached the macro %0.1f ns after its start, where the write to the free RAM took %0.1f ns",
+                       what, proj_ram_count::write_time[last] - floor_write_edge, floor_free_delay));
+        return "";
+      end
+      return $sformatf(", macro write of column %0d alone after the set-up", column);
+    end
+    if (proj_ram_count::write_time[last] > floor_start_edge) begin
+      fail($sformatf("%s: projector RAM write during the burst, where nothing is written", what));
+      return "";
+    end
+    return ", no macro write for column 1";
+  endfunction
+
+  task automatic test_floored_last_cycle_writes(input int spare);
+    int          channel;
+    int          found;
+    int          status;
+    int          reads;
+    int          wait_cycles;
+    int          poll_start [FLOOR_READS];
+    int          first_set;
+    int          low;
+    int          high;
+    logic        high_seen;
+    logic        set;
+    logic        late_set;
+    int          probes;
+    int          free_wait;
+    int          delay;
+    int          write_start;
+    int          write_wait [2];
+    logic [23:0] values [2];
+    logic [31:0] data;
+    string       macro_text;
+    string       late_text;
+    string       column_1_text;
+
+    // Fourth channel that neither the case nor the race has written
+    channel = -1;
+    found   = 0;
+    for (int candidate = spare - 1; candidate >= 0 && channel < 0; candidate--) begin
+      if (!case_channels[candidate]) begin
+        found = found + 1;
+        if (found == 4)
+          channel = candidate;
+      end
+    end
+    if (channel < 0) begin
+      fail("no fourth channel left for the floored-step writes");
+      return;
+    end
+    if (expect_count + (FLOOR_PROBES + 4) * BURST_BEATS > EXPECT_DEPTH) begin
+      fail($sformatf("case %s leaves no room for the zero bursts", case_name));
+      return;
+    end
+    values[0] = 24'h5C3A96;
+    values[1] = 24'h96C35A;
+
+    // Random subspace, which no floored step may change
+    host_check(ADDR_FLOOR, 32'h1 << channel, 32'h0, "FLOOR before the zero bursts");
+    for (int row = 0; row < STORE_ROWS; row++) begin
+      for (int column = 0; column < 2; column++) begin
+        data = next_random();
+        host_write(window_address(channel, row, column), {8'h00, data[23:0]}, status);
+        if (status != OKAY)
+          fail($sformatf("set-up write to channel %0d row %0d column %0d gave ERROR", channel, row, column));
+        floor_entries[row][column] = column < rank ? data[23:0] : 24'h0;
+      end
+    end
+
+    // Wait of a window write to the free RAM, once the acknowledge of the
+    // last access has been seen low. It rewrites row 0 with its own value.
+    repeat (FLOOR_GAP) @(posedge fabric_clk);
+    floor_write_edge = $realtime;
+    bus_acquire();
+    ahb_transfer(1'b1, window_address(channel, 0, 0), {8'h00, floor_entries[0][0]}, 3'd2,
+                 data, status, free_wait);
+    bus_release();
+    if (status != OKAY)
+      fail($sformatf("window write to channel %0d with the tracker idle gave ERROR", channel));
+    if (proj_ram_count::bound && proj_ram_count::write_time.size() > 0)
+      floor_free_delay = proj_ram_count::write_time[proj_ram_count::write_time.size() - 1] - floor_write_edge;
+
+    // FLOOR reads from the last output beat on, until the bit is set
+    zero_burst(channel, 0);
+    wait (output_bursts >= floor_bursts);
+    first_set = -1;
+    bus_acquire();
+    for (reads = 0; reads < FLOOR_READS && first_set < 0; reads++) begin
+      @(posedge fabric_clk);
+      poll_start[reads] = int'(($realtime - floor_start_edge) / fabric_period);
+      ahb_transfer(1'b0, ADDR_FLOOR, 32'h0, 3'd2, data, status, wait_cycles);
+      if (status != OKAY)
+        fail($sformatf("FLOOR read %0d after the last output beat gave ERROR", reads));
+      if (data[channel])
+        first_set = reads;
+      repeat (SEARCH_GAP) @(posedge fabric_clk);
+    end
+    bus_release();
+    end_zero_step(channel, "FLOOR reads after the last output beat");
+    if (first_set <= 0) begin
+      fail($sformatf("FLOOR bit %0d not bracketed by %0d reads after the last output beat (first set %0d)",
+                     channel, FLOOR_READS, first_set));
+      return;
+    end
+
+    // One read per zero burst narrows the bracket to one fabric cycle. A
+    // read of the series may have waited for the previous acknowledge, so
+    // the start of the first that saw the bit is not trusted as the upper end.
+    low       = poll_start[first_set - 1];
+    high      = poll_start[first_set] + FLOOR_SLACK;
+    high_seen = 1'b0;
+    probes    = 0;
+    while (high - low > 1 || !high_seen) begin
+      int offset;
+      if (probes == FLOOR_PROBES) begin
+        fail($sformatf("FLOOR bracket %0d to %0d not closed by %0d single reads", low, high, probes));
+        return;
+      end
+      offset = high - low > 1 ? (low + high) / 2 : high;
+      floor_read(channel, 0, offset, set);
+      probes = probes + 1;
+      if (set) begin
+        high      = offset;
+        high_seen = 1'b1;
+      end else if (offset == high) begin
+        fail($sformatf("FLOOR bit %0d clear for a read %0d fabric cycles after a zero burst", channel, high));
+        return;
+      end else begin
+        low = offset;
+      end
+    end
+
+    // A FLOOR read shows the bit from two core cycles after the last cycle,
+    // and a window write to a free RAM is granted one core cycle after the
+    // same read would decode. The read at high therefore decoded two or
+    // three core cycles after the last cycle, and the same read with the
+    // burst one core cycle later tells which. The write starts where it
+    // decodes one core cycle before the last cycle.
+    floor_read(channel, 1, high, late_set);
+    probes = probes + 1;
+    delay       = late_set ? 0 : 1;
+    write_start = late_set ? high - 2 : high - 1;
+
+    // One write to each column in the last cycle
+    for (int column = 0; column < 2; column++) begin
+      string what;
+      what = $sformatf("a write to column %0d granted in the last cycle of a floored step", column);
+      zero_burst(channel, delay);
+      wait_floor_offset(write_start, what);
+      floor_write_edge = $realtime;
+      bus_acquire();
+      ahb_transfer(1'b1, window_address(channel, WRITTEN_ROW, column), {8'h00, values[column]}, 3'd2,
+                   data, status, write_wait[column]);
+      bus_release();
+      if (status != OKAY)
+        fail($sformatf("%s gave ERROR", what));
+      if (write_wait[column] != free_wait)
+        fail($sformatf("%s, started %0d fabric cycles after a zero burst %0d core cycles late, waited %0d fabric cycles where a write to the free projector RAM waits %0d",
+                       what, write_start, delay, write_wait[column], free_wait));
+      end_zero_step(channel, what);
+      if (column < rank)
+        floor_entries[WRITTEN_ROW][column] = values[column];
+      check_floor_entries(channel, {"entries after ", what});
+      macro_text = {macro_text, check_floor_macro_writes(channel, column, what)};
+    end
+
+    late_text     = late_set ? "set" : "clear";
+    column_1_text = rank == 2 ? "written" : "not written";
+    checked = {checked, $sformatf("; zero bursts on channel %0d: FLOOR seen by series read %0d, %0d fabric cycles after the burst's start, closed to %0d by %0d single reads, the read at %0d with the burst one core cycle late %s; writes started %0d fabric cycles after a burst %0d core cycles late waited %0d and %0d fabric cycles (idle %0d), CANCEL clear, FLOOR set, other entries kept, column 1 %s%s",
+                                  channel, first_set, poll_start[first_set], high, probes, high,
+                                  late_text, write_start, delay, write_wait[0], write_wait[1],
+                                  free_wait, column_1_text, macro_text)};
+  endtask
+
+  // ==========================================================================
   // Test: fabric reset in each core cycle of an access
   // ==========================================================================
 
--- a/tb/proj_ram_count.sv
+++ b/tb/proj_ram_count.sv
@@ -1,11 +1,16 @@
 // ============================================================================
 // proj_ram_count.sv
-// Projector RAM read count shared with the bench
+// Projector RAM read count and write log for the bench
 // ============================================================================
 
 // Written by proj_ram_probe where a build binds it to the macro, and read
 // by the bench by name, whatever the hierarchy of the RTL or netlist.
 package proj_ram_count;
-  bit     bound = 1'b0;
-  longint reads = 0;
+  bit       bound = 1'b0;
+  longint   reads = 0;
+
+  // Latest writes, with their time, word address and written columns
+  realtime  write_time    [$];
+  int       write_address [$];
+  bit [1:0] write_columns [$];
 endpackage
--- a/tb/proj_ram_probe.sv
+++ b/tb/proj_ram_probe.sv
@@ -1,31 +1,47 @@
 // ============================================================================
 // proj_ram_probe.sv
-// Read counter bound to the projector RAM macro
+// Read count and write log at the projector RAM macro
 // ============================================================================
 
 `timescale 1ns / 1ps
 
 module proj_ram_probe (
-  input wire clk,
-  input wire enable,
-  input wire write,
-  input wire read
+  input wire        clk,
+  input wire        enable,
+  input wire        write,
+  input wire        read,
+  input wire [7:0]  address,
+  input wire [63:0] mask
 );
 
+  localparam int WRITES_KEPT = 64;
+
   initial proj_ram_count::bound = 1'b1;
 
   always @(posedge clk) begin
     if (enable && read && !write)
       proj_ram_count::reads = proj_ram_count::reads + 1;
+    if (enable && write) begin
+      proj_ram_count::write_time.push_back($realtime);
+      proj_ram_count::write_address.push_back(int'(address));
+      proj_ram_count::write_columns.push_back({|mask[47:24], |mask[23:0]});
+      if (proj_ram_count::write_time.size() > WRITES_KEPT) begin
+        void'(proj_ram_count::write_time.pop_front());
+        void'(proj_ram_count::write_address.pop_front());
+        void'(proj_ram_count::write_columns.pop_front());
+      end
+    end
   end
 
 endmodule
 
 // The design's own bench may not reach inside the design, so only the
-// builds that list this file count the reads.
+// builds that list this file count the reads and log the writes.
 bind RM_IHPSG13_1P_256x64_c2_bm_bist proj_ram_probe read_probe (
-  .clk    (A_CLK),
-  .enable (A_MEN),
-  .write  (A_WEN),
-  .read   (A_REN)
+  .clk     (A_CLK),
+  .enable  (A_MEN),
+  .write   (A_WEN),
+  .read    (A_REN),
+  .address (A_ADDR),
+  .mask    (A_BM)
 );
