# ============================================================================
# cancel_last_cycle_tb.patch
# Host writes granted in a step's last cycle
# ============================================================================

--- a/tb/goshenite_tb.sv
+++ b/tb/goshenite_tb.sv
@@ -1147,6 +1147,7 @@
       end
     join
 
+    test_last_cycle_writes(spare, idle_wait);
     finish_case();
     checked = $sformatf("%s; replay of %s with %0d stalled cycles: %s, %0d case reads skipped",
                         checked, case_name, stall_cycles, stream_summary(), skipped_reads);
@@ -1154,6 +1155,267 @@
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
