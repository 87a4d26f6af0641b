Release 1.2: the overrange count in LOCK_STATUS[26:16] and the OVERRANGE
interrupt in IRQ_STATUS[6], with IRQ_ENABLE widened to [6:0]. The RTL, the
reference model, the testbench and the regenerated case files. make applies
this patch to a copy of the sources (scripts/eco_source.sh).

diff -ruN a/model/ralt_model.py b/model/ralt_model.py
--- a/model/ralt_model.py
+++ b/model/ralt_model.py
@@ -80,6 +80,8 @@
 IRQ_ALT_UPDATE = 3
 IRQ_LOCK_LOST = 4
 IRQ_FIFO_SLIP = 5
+IRQ_OVERRANGE = 6
+IRQ_BITS = 0x7F
 
 MODE_IDLE = 0
 MODE_SEARCH = 1
@@ -472,7 +474,8 @@
             "det_done": Trace(0), "det_seq": Trace(0), "det_floor": Trace(0),
             "det_threshold": Trace(0), "det_peak": Trace(0),
             "altitude": Trace(0), "nco_rate": Trace(NOMINAL_RATE), "lock_sum": Trace(0),
-            "gain": Trace(gain_reset), "low_count": Trace(0), "lock_threshold": Trace(0),
+            "gain": Trace(gain_reset), "low_count": Trace(0), "overranges": Trace(0),
+            "lock_threshold": Trace(0),
             "irq_status": Trace(0), "gain_pins": Trace(gain_reset), "gain_stb": Trace(0),
             "tr_gate": Trace(0),
         }
@@ -552,9 +555,9 @@
                 raise NotImplementedError("CAPTURE_RESTART is not modelled in cases")
         elif address == REG_IRQ_STATUS:
             status = self.state["irq_status"]
-            status.set(cycle, status.last() & ~data & 0x3F)
+            status.set(cycle, status.last() & ~data & IRQ_BITS)
         elif address == REG_IRQ_ENABLE:
-            reg["irq_enable"].set(cycle, data & 0x3F)
+            reg["irq_enable"].set(cycle, data & IRQ_BITS)
         elif address == REG_SWEEP:
             reg["periods_m1"].set(cycle, data & 0xF)
             reg["positions"].set(cycle, min(max((data >> 8) & 0x3F, 1), self.positions_max))
@@ -639,7 +642,8 @@
         if address == REG_LOCK_SUM:
             return at(state["lock_sum"])
         if address == REG_LOCK_STATUS:
-            return at(state["gain"]) | (min(at(state["low_count"]), 255) << 8)
+            return (at(state["gain"]) | (min(at(state["low_count"]), 255) << 8)
+                    | (at(state["overranges"]) << 16))
         if address == REG_FIFO_SLIPS:
             harness = self.harness
             return (at(harness.inserted) | (at(harness.dropped) << 8)
@@ -1031,6 +1035,16 @@
             self.state["gain_stb"].set(boundary + 1, 1)
             self._at(boundary + 5, lambda cycle: self.state["gain_stb"].set(cycle, 0))
 
+    # The count of the period that ended at B is shown from B + 2, and its
+    # interrupt uses the OVR_LIMIT in force in B + 1. A clearing write that
+    # lands in B + 2 is applied first, so the event keeps the bit.
+    def _overrange_period(self, cycle):
+        boundary = cycle - 2
+        count = int(self.sample_ovr[(boundary - PERIOD) // 2:boundary // 2].sum())
+        self.state["overranges"].set(cycle, count)
+        if count > self.reg["ovr_limit"].at(boundary):
+            self._irq(cycle, IRQ_OVERRANGE)
+
     # Main loop
     def run(self):
         cycles = self.cycles
@@ -1041,6 +1055,10 @@
         self._make_words(PERIOD)
         for cycle in range(cycles):
             frame = cycle % PERIOD
+            # The period's interrupt was set at the edge that ended frame cycle
+            # 1, so a clearing write of this cycle comes after it.
+            if frame == 2 and cycle > PERIOD:
+                self._overrange_period(cycle)
             if cycle in events:
                 for function, arguments in events.pop(cycle):
                     function(cycle, *arguments)
diff -ruN a/rtl/ralt_core.sv b/rtl/ralt_core.sv
--- a/rtl/ralt_core.sv
+++ b/rtl/ralt_core.sv
@@ -189,6 +189,8 @@
   logic                    gain_up;
   logic                    gain_down;
   logic [4:0]              gain_value;
+  logic [10:0]             overranges;
+  logic                    overrange_event;
 
   // sequencer status
   logic [1:0]              mode;
@@ -492,7 +494,9 @@
     .gain_boundary (gain_boundary),
     .gain_value    (gain_value),
     .gain_up       (gain_up),
-    .gain_down     (gain_down)
+    .gain_down     (gain_down),
+    .overranges      (overranges),
+    .overrange_event (overrange_event)
   );
 
   ralt_code_tx u_code_tx (
@@ -583,6 +587,7 @@
     .lock_low_count       (lock_low_count),
     .lock_threshold       (lock_threshold),
     .gain_value           (gain_value),
+    .overranges           (overranges),
     .slip_inserted        (slip_inserted),
     .slip_dropped         (slip_dropped),
     .slip_overflow        (slip_overflow),
@@ -592,6 +597,7 @@
     .track_entered        (track_entered),
     .lock_lost            (lock_lost),
     .slip_event           (slip_event),
+    .overrange_event      (overrange_event),
     .alt_irq              (alt_irq),
     .readout_req          (readout_req),
     .readout_addr         (readout_addr),
diff -ruN a/rtl/ralt_gain.sv b/rtl/ralt_gain.sv
--- a/rtl/ralt_gain.sv
+++ b/rtl/ralt_gain.sv
@@ -26,7 +26,9 @@
 
   output logic [4:0]         gain_value,
   output logic               gain_up,
-  output logic               gain_down
+  output logic               gain_down,
+  output logic [10:0]        overranges,
+  output logic               overrange_event
 );
 
   localparam logic [4:0] GAIN_RESET = 5'd16;
@@ -48,6 +50,8 @@
   assign magnitude_i = meas_i[10] ? 11'(-meas_i) : 11'(meas_i);
   assign magnitude_q = meas_q[10] ? 11'(-meas_q) : 11'(meas_q);
   assign period_end = frame == 12'd4091;
+  assign overranges = last_overranges;
+  assign overrange_event = sample_first && 12'(period_overranges) > ovr_limit;
 
   // Sample stage
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/ralt_regs.sv b/rtl/ralt_regs.sv
--- a/rtl/ralt_regs.sv
+++ b/rtl/ralt_regs.sv
@@ -71,6 +71,7 @@
   input  logic [7:0]  lock_low_count,
   input  logic [31:0] lock_threshold,
   input  logic [4:0]  gain_value,
+  input  logic [10:0] overranges,
   input  logic [7:0]  slip_inserted,
   input  logic [7:0]  slip_dropped,
   input  logic [7:0]  slip_overflow,
@@ -82,6 +83,7 @@
   input  logic        track_entered,
   input  logic        lock_lost,
   input  logic        slip_event,
+  input  logic        overrange_event,
   output logic        alt_irq,
 
   // profile readout
@@ -174,14 +176,14 @@
 
   // ---------------------------------------------------------------- interrupts
 
-  logic [5:0] irq_status;
-  logic [5:0] irq_enable;
-  logic [5:0] irq_events;
-  logic [5:0] irq_clear;
+  logic [6:0] irq_status;
+  logic [6:0] irq_enable;
+  logic [6:0] irq_events;
+  logic [6:0] irq_clear;
   logic       irq_enable_clk;
 
-  assign irq_events = {slip_event, lock_lost, altitude_update, track_entered, detect_done, sweep_done};
-  assign irq_clear = (write && request_address == ADDRESS_IRQ_STATUS) ? request_data[5:0] : 6'd0;
+  assign irq_events = {overrange_event, slip_event, lock_lost, altitude_update, track_entered, detect_done, sweep_done};
+  assign irq_clear = (write && request_address == ADDRESS_IRQ_STATUS) ? request_data[6:0] : 7'd0;
 
   // An event in the cycle of a clearing write keeps its bit set
   always_ff @(posedge clk or negedge rst_n) begin
@@ -205,7 +207,7 @@
     if (!rst_n) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= request_data[5:0];
+      irq_enable <= request_data[6:0];
     end
   end
 
@@ -446,8 +448,8 @@
       ADDRESS_ID:             read_value = {16'h5241, 8'(LAGS), 8'h01};
       ADDRESS_CTRL:           read_value = {26'd0, gain_auto, tx_enable, freeze, track_en, 2'd0};
       ADDRESS_STATUS:         read_value = {8'd0, seq, 3'd0, fifo_level, 2'd0, fifo_running, detect_busy, completed_buffer, alt_valid, mode};
-      ADDRESS_IRQ_STATUS:     read_value = {26'd0, irq_status};
-      ADDRESS_IRQ_ENABLE:     read_value = {26'd0, irq_enable};
+      ADDRESS_IRQ_STATUS:     read_value = {25'd0, irq_status};
+      ADDRESS_IRQ_ENABLE:     read_value = {25'd0, irq_enable};
       ADDRESS_SWEEP:          read_value = {6'd0, start_bin, 2'd0, positions, 4'd0, periods_minus_1};
       ADDRESS_PROCESS:        read_value = {20'd0, dc_leak, 4'd0, power_shift};
       ADDRESS_DETECT:         read_value = {thresh_factor, 4'd0, noise_log2, 6'd0, noise_start};
@@ -463,7 +465,7 @@
       ADDRESS_ALTITUDE:       read_value = {7'd0, altitude_held};
       ADDRESS_NCO_RATE:       read_value = {8'd0, nco_rate};
       ADDRESS_LOCK_SUM:       read_value = lock_sum;
-      ADDRESS_LOCK_STATUS:    read_value = {16'd0, lock_low_count, 3'd0, gain_value};
+      ADDRESS_LOCK_STATUS:    read_value = {5'd0, overranges, lock_low_count, 3'd0, gain_value};
       ADDRESS_FIFO_SLIPS:     read_value = {slip_overflow, 8'h00, slip_dropped, slip_inserted};
       ADDRESS_LOCK_THRESHOLD: read_value = lock_threshold;
       ADDRESS_PROFILE_ADDR:   read_value = {22'd0, profile_address};
diff -ruN a/tb/freesia_ralt_tb.sv b/tb/freesia_ralt_tb.sv
--- a/tb/freesia_ralt_tb.sv
+++ b/tb/freesia_ralt_tb.sv
@@ -461,6 +461,7 @@
   `include "ralt_tb_directed.svh"
   `include "ralt_tb_coverage.svh"
   `include "ralt_tb_mutants.svh"
+  `include "ralt_tb_overrange.svh"
 
   // Run dispatch
   initial begin
@@ -499,7 +500,10 @@
         directed_reset_sweep();
         held_request_checks();
       end
-      "spi_regs":      directed_spi_regs();
+      "spi_regs": begin
+        directed_spi_regs();
+        overrange_checks();
+      end
       "fifo_slip":     directed_fifo_slip();
       "freeze_swap":   directed_freeze_swap();
       default:     fail($sformatf("unknown run '%s'", test_name));
diff -ruN a/tb/ralt_tb_directed.svh b/tb/ralt_tb_directed.svh
--- a/tb/ralt_tb_directed.svh
+++ b/tb/ralt_tb_directed.svh
@@ -1089,7 +1089,7 @@
   function automatic logic [31:0] register_mask(input logic [6:0] address);
     case (address)
       REGISTER_CTRL:         return 32'h0000_003C;
-      REGISTER_IRQ_ENABLE:   return 32'h0000_003F;
+      REGISTER_IRQ_ENABLE:   return 32'h0000_007F;
       REGISTER_SWEEP:        return 32'h03FF_3F0F;
       REGISTER_PROCESS:      return 32'h0000_0F0F;
       REGISTER_DETECT:       return 32'hFF0F_03FF;
diff -ruN a/tb/ralt_tb_overrange.svh b/tb/ralt_tb_overrange.svh
--- a/tb/ralt_tb_overrange.svh
+++ b/tb/ralt_tb_overrange.svh
@@ -0,0 +1,238 @@
+// Overrange count and interrupt, from adc_ovr to LOCK_STATUS, IRQ_STATUS and alt_irq
+
+  localparam int          OVERRANGE_FIRST_FRAME = 2000;
+  localparam logic [31:0] OVERRANGE_FIELD       = 32'h07FF_0000;
+  localparam logic [31:0] OVERRANGE_BIT         = 32'h0000_0040;
+  localparam int          OVERRANGE_ALL_WORDS   = -1;
+
+  // Words with adc_ovr set in each period, by the cycle of its frame 0. A
+  // period with n words raises adc_ovr for n adc_clk edges from frame cycle
+  // 2,000, so their samples fall well inside the period. OVERRANGE_ALL_WORDS
+  // raises it for every word.
+  int overrange_plan [longint];
+  bit overrange_driven;
+
+  initial overrange_driven = 1'b0;
+
+  // Same timing as the echo: 1 ns after the adc_clk edge
+  always @(posedge adc_clk) begin : overrange_pin
+    int     frame;
+    int     words;
+    longint boundary;
+    #(1.0);
+    if (overrange_driven) begin
+      adc_ovr = 1'b0;
+      if (directed_frame_locked && rst_n === 1'b1) begin
+        frame = frame_cycle_now();
+        boundary = directed_cycle - frame;
+        words = overrange_plan.exists(boundary) ? overrange_plan[boundary] : 0;
+        adc_ovr = (words == OVERRANGE_ALL_WORDS)
+                  || (frame >= OVERRANGE_FIRST_FRAME && frame < OVERRANGE_FIRST_FRAME + 2 * words);
+      end
+    end
+  end
+
+  // A write whose cycle matters must not start late
+  task automatic overrange_write_at(input longint cycle, input logic [6:0] address, input logic [31:0] data);
+    directed_check_true($sformatf("write of %s for cycle %0d starts in time", register_name(address),
+                                  cycle - directed_frame_origin),
+                        directed_cycle < cycle - write_latency());
+    write_at(cycle, address, data);
+  endtask
+
+  // OVERRANGES and IRQ_STATUS[6] early in the period that starts at
+  // `boundary`, where they show the period before it
+  task automatic overrange_expect(input string what, input longint boundary, input int count,
+                                  input bit flagged);
+    logic [31:0] value;
+    read_at(boundary + 600, REGISTER_LOCK_STATUS, value);
+    directed_check({what, ", OVERRANGES"}, 32'(count) << 16, value, OVERRANGE_FIELD);
+    spi_read(REGISTER_IRQ_STATUS, value);
+    directed_check({what, ", IRQ_STATUS OVERRANGE"}, flagged ? OVERRANGE_BIT : 32'h0, value, OVERRANGE_BIT);
+  endtask
+
+  function automatic logic [31:0] gain_ctrl_word(input int limit);
+    return {4'd0, 12'(limit), 11'd0, 5'd16};
+  endfunction
+
+  // Count at the limit and one above, with the pin enabled and masked
+  task automatic overrange_limits();
+    longint boundary;
+    boundary = next_cycle_at_frame(directed_cycle + 10, 0);
+    overrange_plan[boundary] = 20;
+    overrange_plan[boundary + FRAME_CYCLES] = 21;
+    overrange_plan[boundary + 2 * FRAME_CYCLES] = 0;
+    overrange_plan[boundary + 3 * FRAME_CYCLES] = 1;
+    spi_write(REGISTER_IRQ_ENABLE, OVERRANGE_BIT);
+
+    directed_step = "overrange at OVR_LIMIT 20, GAIN_AUTO clear";
+    overrange_expect("20 overranges", boundary + FRAME_CYCLES, 20, 1'b0);
+    check_irq_pin("20 overranges against OVR_LIMIT 20", 1'b0);
+    overrange_expect("21 overranges", boundary + 2 * FRAME_CYCLES, 21, 1'b1);
+    expect_register("only OVERRANGE set", REGISTER_IRQ_STATUS, OVERRANGE_BIT);
+    check_irq_pin("OVERRANGE set and enabled", 1'b1);
+    spi_write(REGISTER_IRQ_ENABLE, 32'h3F);
+    check_irq_pin("OVERRANGE set, every other bit enabled", 1'b0);
+    spi_write(REGISTER_IRQ_ENABLE, 32'h7F);
+    check_irq_pin("OVERRANGE set, all enabled", 1'b1);
+    spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
+    expect_register("W1C of OVERRANGE", REGISTER_IRQ_STATUS, 32'h0);
+    check_irq_pin("OVERRANGE cleared", 1'b0);
+    spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(0));
+
+    directed_step = "overrange at OVR_LIMIT 0";
+    overrange_expect("no overrange", boundary + 3 * FRAME_CYCLES, 0, 1'b0);
+    overrange_expect("one overrange", boundary + 4 * FRAME_CYCLES, 1, 1'b1);
+    check_irq_pin("one overrange against OVR_LIMIT 0", 1'b1);
+    spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(20));
+    spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
+  endtask
+
+  // The event is decided in frame cycle 1 with the OVR_LIMIT in force there,
+  // and sets its bit at the end of that cycle. A W1C in the same cycle leaves
+  // the bit set. Both writes go through the same SPI path, so a write timed
+  // one cycle off shows as a failure in one of the two sets of trials.
+  task automatic overrange_meetings();
+    longint      first;
+    longint      boundary;
+    logic [31:0] value;
+    first = next_cycle_at_frame(directed_cycle + 10, 0) + FRAME_CYCLES;
+    for (int period = -1; period < 6; period++)
+      overrange_plan[first + period * FRAME_CYCLES] = 30;
+
+    directed_step = "overrange W1C against the event";
+    overrange_expect("30 overranges before the W1C trials", first, 30, 1'b1);
+    for (int offset = -1; offset <= 1; offset++) begin
+      boundary = first + (offset + 2) * FRAME_CYCLES;
+      overrange_write_at(boundary + 1 + offset, REGISTER_IRQ_STATUS, OVERRANGE_BIT);
+      read_at(boundary + 600, REGISTER_IRQ_STATUS, value);
+      directed_check($sformatf("OVERRANGE after a W1C in frame cycle %0d, event in frame cycle 1", 1 + offset),
+                     (offset <= 0) ? OVERRANGE_BIT : 32'h0, value, OVERRANGE_BIT);
+      check_irq_pin($sformatf("W1C in frame cycle %0d", 1 + offset), offset <= 0);
+    end
+
+    directed_step = "overrange OVR_LIMIT written against the event";
+    for (int offset = -2; offset <= 0; offset++) begin
+      boundary = first + (offset + 6) * FRAME_CYCLES;
+      if (offset > -2) begin
+        spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(20));
+        spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
+      end
+      overrange_write_at(boundary + 1 + offset, REGISTER_GAIN_CTRL, gain_ctrl_word(40));
+      read_at(boundary + 600, REGISTER_IRQ_STATUS, value);
+      directed_check($sformatf("OVERRANGE with OVR_LIMIT 40 written in frame cycle %0d, 30 overranges",
+                               (offset == -2) ? FRAME_CYCLES - 1 : 1 + offset),
+                     (offset < 0) ? 32'h0 : OVERRANGE_BIT, value, OVERRANGE_BIT);
+      expect_register("OVERRANGES whatever the limit", REGISTER_LOCK_STATUS, 32'(30) << 16, OVERRANGE_FIELD);
+    end
+    spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(20));
+    spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
+  endtask
+
+  // GAIN_AUTO set: the same count and bit, and in search with MAG_LOW at 0
+  // the gain steps down exactly where OVERRANGES was above OVR_LIMIT
+  task automatic overrange_gain_auto();
+    longint      first;
+    logic [31:0] value;
+    directed_step = "overrange GAIN_AUTO set";
+    spi_write(REGISTER_MAG_LOW, 32'h0);
+    spi_write(REGISTER_SWEEP, sweep_word(1, 1, 0));
+    directed_ctrl = CTRL_GAIN_AUTO;
+    ctrl_write('0);
+    start_search(first);
+    overrange_plan[first] = 21;
+    overrange_plan[first + FRAME_CYCLES] = 20;
+    overrange_plan[first + 2 * FRAME_CYCLES] = 0;
+    overrange_expect("21 overranges in search", first + FRAME_CYCLES, 21, 1'b1);
+    expect_register("gain before the first step", REGISTER_LOCK_STATUS, 32'd16, 32'h1F);
+    spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
+    overrange_expect("20 overranges in search", first + 2 * FRAME_CYCLES, 20, 1'b0);
+    expect_register("gain stepped down for 21 overranges", REGISTER_LOCK_STATUS, 32'd15, 32'h1F);
+    overrange_expect("no overrange in search", first + 3 * FRAME_CYCLES, 0, 1'b0);
+    expect_register("gain kept for 20 overranges", REGISTER_LOCK_STATUS, 32'd15, 32'h1F);
+    abort_now();
+    spi_read(REGISTER_STATUS, value);
+    directed_check("idle after the GAIN_AUTO search", 32'h0, value, 32'h3);
+  endtask
+
+  // rst_n in mid-period drops the partial count, and the first full period
+  // after it is counted from zero
+  task automatic overrange_reset();
+    longint      boundary;
+    logic [31:0] value;
+    directed_step = "overrange rst_n in mid-period";
+    spi_write(REGISTER_IRQ_ENABLE, OVERRANGE_BIT);
+    boundary = next_cycle_at_frame(directed_cycle + 10, 0);
+    overrange_plan[boundary] = 30;
+    overrange_plan[boundary + FRAME_CYCLES] = 30;
+    overrange_expect("30 overranges before rst_n", boundary + FRAME_CYCLES, 30, 1'b1);
+    check_irq_pin("OVERRANGE before rst_n", 1'b1);
+    wait_until(boundary + FRAME_CYCLES + 3000);
+    reset_pulse(RESET_MINIMUM);
+    wait_lock();
+    boundary = next_cycle_at_frame(directed_cycle, 0);
+    overrange_plan[boundary - FRAME_CYCLES] = 25;
+    expect_register("LOCK_STATUS after rst_n in mid-period", REGISTER_LOCK_STATUS, 32'h0000_0010);
+    expect_register("IRQ_STATUS after rst_n in mid-period", REGISTER_IRQ_STATUS, 32'h0);
+    check_irq_pin("after rst_n in mid-period", 1'b0);
+    read_at(boundary - 500, REGISTER_LOCK_STATUS, value);
+    directed_check("OVERRANGES before the first full period ends", 32'h0, value, OVERRANGE_FIELD);
+    overrange_expect("first full period after rst_n", boundary, 25, 1'b1);
+    check_irq_pin("IRQ_ENABLE cleared by rst_n", 1'b0);
+  endtask
+
+  // Every word overranged: 2,046 samples a period, also with the FIFO
+  // dropping words (adc_clk fast) or inserting zero samples (adc_clk slow)
+  task automatic overrange_every_word();
+    longint      first;
+    logic [31:0] slips_locked;
+    logic [31:0] slips_fast;
+    logic [31:0] slips_slow;
+    logic [31:0] value;
+    directed_step = "overrange every word";
+    spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(2045));
+    first = next_cycle_at_frame(directed_cycle + 10, 0);
+    for (int period = 0; period < 12; period++)
+      overrange_plan[first + period * FRAME_CYCLES] = OVERRANGE_ALL_WORDS;
+    overrange_expect("2,046 overranges against OVR_LIMIT 2,045", first + 2 * FRAME_CYCLES, 2046, 1'b1);
+    spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(2046));
+    spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
+    overrange_expect("2,046 overranges against OVR_LIMIT 2,046", first + 3 * FRAME_CYCLES, 2046, 1'b0);
+
+    directed_step = "overrange every word, adc_clk 2% fast";
+    spi_read(REGISTER_FIFO_SLIPS, slips_locked);
+    adc_take(0.98);
+    overrange_expect("2,046 overranges with words dropped", first + 5 * FRAME_CYCLES, 2046, 1'b0);
+    spi_read(REGISTER_FIFO_SLIPS, slips_fast);
+    directed_check_true($sformatf("words dropped, FIFO_SLIPS 0x%08h to 0x%08h", slips_locked, slips_fast),
+                        slips_fast[15:8] > slips_locked[15:8]);
+
+    directed_step = "overrange every word, adc_clk 2% slow";
+    adc_take(1.02);
+    read_at(first + 8 * FRAME_CYCLES + 600, REGISTER_LOCK_STATUS, value);
+    directed_check_range("OVERRANGES with zero samples inserted, about 4,092 / 2.04 words a period",
+                         2000, 2012, value[26:16]);
+    spi_read(REGISTER_FIFO_SLIPS, slips_slow);
+    directed_check_true($sformatf("zero samples inserted, FIFO_SLIPS 0x%08h to 0x%08h", slips_fast, slips_slow),
+                        slips_slow[7:0] > slips_fast[7:0]);
+    adc_give_back();
+  endtask
+
+  task automatic overrange_checks();
+    directed_step = "overrange set-up";
+    overrange_plan.delete();
+    overrange_driven = 1'b1;
+    directed_ctrl = '0;
+    chip_reset(4);
+    wait_lock();
+    expect_register("LOCK_STATUS after rst_n", REGISTER_LOCK_STATUS, 32'h0000_0010);
+
+    overrange_limits();
+    overrange_meetings();
+    overrange_gain_auto();
+    overrange_reset();
+    overrange_every_word();
+
+    overrange_driven = 1'b0;
+    adc_ovr = 1'b0;
+  endtask
diff -ruN a/tests/cases/defaults_nominal/events.txt b/tests/cases/defaults_nominal/events.txt
--- a/tests/cases/defaults_nominal/events.txt
+++ b/tests/cases/defaults_nominal/events.txt
@@ -12,7 +12,7 @@
 1 21960 14 ffffffff 810000
 1 22313 15 ffffffff 800000
 1 22666 2 ffffe0ff 10026
-1 23019 17 ffffffff 11
+1 23019 17 ffffffff 130011
 1 26052 14 ffffffff 810000
 1 26405 15 ffffffff 7ffa9e
 1 30144 14 ffffffff 81154f
@@ -28,7 +28,7 @@
 1 46512 14 ffffffff 8131d1
 1 46865 15 ffffffff 7ffdfc
 1 47218 2 ffffe0ff 70026
-1 47571 17 ffffffff 10
+1 47571 17 ffffffff 10010
 1 50604 14 ffffffff 8139de
 1 50957 15 ffffffff 7ffdf2
 1 54696 14 ffffffff 814213
@@ -36,7 +36,7 @@
 1 58788 14 ffffffff 814693
 1 59141 15 ffffffff 8001dd
 1 59494 2 ffffe0ff a002e
-1 59847 17 ffffffff 10
+1 59847 17 ffffffff 10010
 1 62880 14 ffffffff 813f3d
 1 63233 15 ffffffff 8001f1
 1 66972 14 ffffffff 81377c
@@ -44,7 +44,7 @@
 1 71064 14 ffffffff 813aad
 1 71417 15 ffffffff 7fff0b
 1 71770 2 ffffe0ff d0026
-1 72123 17 ffffffff 10
+1 72123 17 ffffffff 10010
 1 75156 14 ffffffff 813e7f
 1 75509 15 ffffffff 7fff11
 1 79248 14 ffffffff 81423a
@@ -52,7 +52,7 @@
 1 83340 14 ffffffff 813d68
 1 83693 15 ffffffff 800121
 1 84046 2 ffffe0ff 10002e
-1 84399 17 ffffffff 10
+1 84399 17 ffffffff 30010
 1 87432 14 ffffffff 8138e4
 1 87785 15 ffffffff 7fff7a
 1 91524 14 ffffffff 813aec
@@ -68,14 +68,14 @@
 1 107892 14 ffffffff 813706
 1 108245 15 ffffffff 8000bb
 1 108598 2 ffffe0ff 16002e
-1 108951 17 ffffffff 10
+1 108951 17 ffffffff 10010
 1 111984 14 ffffffff 813405
 1 112337 15 ffffffff 7ffff1
 1 116076 14 ffffffff 81343a
 1 116429 15 ffffffff 7fffc0
 1 116782 16 ffffffff 159b0d25
 1 117135 19 ffffffff 24121a
-1 117488 3 ffffffff f
+1 117488 3 ffffffff 4f
 1 117841 8 ffffffff 41513
 0 118194 1 0 36
 1 118492 2 ffffe0ff 180028
