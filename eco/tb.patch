--- a/tb/nufenen_chip_tb.sv
+++ b/tb/nufenen_chip_tb.sv
@@ -601,6 +601,7 @@
   logic [23:0] pwm_level;
   int          pwm_run   [24];
   longint      pwm_rise  [24];
+  longint      pwm_fall  [24];
   longint      pulse_rise [24];
   longint      pulse_fall [24];
   logic [1:0]  gate_level;
@@ -634,6 +635,54 @@
       fail($sformatf("%s held a level for %0d cycle", pin, run));
   endfunction
 
+  // Core soft reset placed by the bench. The sample pulse_edge + 1 + n
+  // shows the result of clk edge n of the pulse, edge 0 being the one that
+  // sets the pulse register.
+  localparam int KIND_PWM   = 0;
+  localparam int KIND_GATE  = 1;
+  localparam int KIND_FAULT = 2;
+
+  longint      pulse_edge = -1;
+  bit          pulse_gates_on = 1'b0;      // both gates on and steady at edge 0
+  bit          pulse_late [26];            // pwm and gate_en pins that changed at edge 0
+  logic        pulse_fault;
+  bit          offset_reached [3][2][4];   // pin kind, new level, edges from the pin edge to edge 0
+
+  function automatic void note_edge(int kind, int pin, logic level, longint change);
+    longint offset;
+    offset = pulse_edge + 1 - change;
+    if (pin >= 0) pulse_late[pin] = (offset == 0);
+    if (offset >= 0 && offset <= 3 && (level === 1'b0 || level === 1'b1))
+      offset_reached[kind][int'(level)][offset] = 1'b1;
+  endfunction
+
+  function automatic void judge_pulse();
+    longint shown;
+    shown = cyc - pulse_edge - 1;
+    if (shown == 0) begin
+      for (int k = 0; k < 24; k++)
+        note_edge(KIND_PWM, k, pwm[k], (pwm[k] === 1'b1) ? pwm_rise[k] : pwm_fall[k]);
+      for (int b = 0; b < 2; b++)
+        note_edge(KIND_GATE, 24 + b, gate_en[b], gate_change[b]);
+      note_edge(KIND_FAULT, -1, fault_n, (fault_n === 1'b1) ? fault_rise_cyc : fault_fall_cyc);
+      pulse_fault = fault_n;
+      if (pulse_gates_on && (gate_en !== 2'b11 || gate_change[0] > cyc - 4 || gate_change[1] > cyc - 4))
+        fail($sformatf("bench: gate_en %b moved before edge 0 of a core soft reset, the pulse is not where planned",
+                       gate_en));
+    end
+    if (shown >= 1) begin
+      for (int k = 0; k < 24; k++)
+        if (pwm[k] !== 1'b0 && !(shown == 1 && pulse_late[k]))
+          fail($sformatf("pwm[%0d] %b at edge %0d of a core soft reset", k, pwm[k], shown));
+      for (int b = 0; b < 2; b++)
+        if (gate_en[b] !== 1'b0 && !(shown == 1 && pulse_late[24 + b]))
+          fail($sformatf("gate_en[%0d] %b at edge %0d of a core soft reset", b, gate_en[b], shown));
+      if (fault_n !== pulse_fault)
+        fail($sformatf("fault_n moved to %b at edge %0d of a core soft reset", fault_n, shown));
+    end
+    if (shown >= 16) pulse_edge = -1;
+  endfunction
+
   function automatic void pulse_seen(int k, longint rise, longint fall);
     int     bank, n;
     longint valley;
@@ -733,6 +782,7 @@
           pulse_fall[k] = cyc;
         end
         if (pwm[k] === 1'b1) pwm_rise[k] = cyc;
+        else                 pwm_fall[k] = cyc;
         pwm_run[k] = 1;
       end else pwm_run[k]++;
       if (rst_n && pwm[k] === 1'b1 && gate_en[k / 12] === 1'b0 && cyc - gate_change[k / 12] >= 2 &&
@@ -755,6 +805,9 @@
       fail("gate_en or fault_n unknown");
     if (scan_out !== 1'b0 && rst_n && cyc - reset_cyc > 4 && !test_mode) fail("scan_out not low outside test mode");
 
+    // Outputs through a core soft reset placed by the bench
+    if (pulse_edge >= 0) judge_pulse();
+
     // SPI output outside frames
     if (spi_cs_n === 1'b1) cs_high_run++; else cs_high_run = 0;
     if (rst_n && !test_mode && cyc - test_change > 2 && cs_high_run > 4 && spi_miso !== 1'b0)
@@ -822,15 +875,17 @@
     end
   end
 
+  // Only rst_n excuses a level cut short; soft resets get no excuse
+  always @(negedge rst_n) reset_cyc = cyc;
+
   // Restart period counting after a reset of the core
-  task automatic resync(bit excuse_levels = 1'b1, bit restart = 1'b1);
+  task automatic resync(bit restart = 1'b1);
     synced       = 1'b0;
     watch_on     = 1'b0;
     if (restart) cnv_rises = 0;
     period       = -1;
     checked_upto = -1;
     check_from   = 0;
-    if (excuse_levels) reset_cyc = cyc;
     bank_frame   = -1;
     set_head     = 0;
     set_tail     = 0;
@@ -1576,6 +1631,197 @@
   endtask
 
   // =========================================================================
+  // Core soft reset against output edges
+  // =========================================================================
+
+  int soft_reset_delay = -1;               // samples from a SOFT_RESET frame start to edge 0
+
+  // The frame starts on a falling clk edge, which puts the rising spi_sclk
+  // edge that takes the write in mid-cycle, so edge 0 follows the start at
+  // a fixed number of samples
+  task automatic soft_reset_write(longint start, int value);
+    spi_acquire();
+    do @(negedge clk); while (cyc < start);
+    if (cyc != start) fail($sformatf("bench: SOFT_RESET frame started at sample %0d, planned at %0d", cyc, start));
+    spi_words[0] = 16'(value);
+    spi_write_frame(REG_SOFT_RESET, 1);
+    spi_release();
+  endtask
+
+  // Core soft reset with edge 0 offset edges after an output edge seen at
+  // phase of the next period
+  task automatic soft_reset_at(int phase, int offset, bit gates_on);
+    longint first, start;
+    while (!synced) @(posedge clk);
+    first = period_start[ring(period)] + PERIOD + phase - 1 + offset;
+    start = first - soft_reset_delay;
+    fork
+      begin
+        while (cyc < start - 4) @(posedge clk);
+        pulse_gates_on = gates_on;
+        pulse_edge     = first;
+        soft_reset_write(start, 2);
+      end
+      begin
+        while (cyc < first + 2) @(posedge clk);
+        resync();
+      end
+    join
+    while (pulse_edge >= 0) @(posedge clk);
+  endtask
+
+  function automatic string offsets_of(int kind, int level);
+    string list;
+    list = "";
+    for (int offset = 0; offset < 4; offset++)
+      if (offset_reached[kind][level][offset]) list = {list, $sformatf("%0d", offset)};
+    return (list == "") ? "none" : list;
+  endfunction
+
+  // Each reset lands on an edge of the period after the one before it, so
+  // the chip replays the same state each time. The coils without a plate
+  // are clamped at the top duty, so their pins fall and rise once around
+  // the peak, inside the burst, and every channel of both banks that can
+  // meets the pulse. Coil 3 trips the overcurrent fault in the readout,
+  // which drops fault_n and both gates. The solve of four lone movers spans
+  // both.
+  task automatic soft_reset_offsets();
+    int        fields [4], pwm_phase [2], gate_phase, fault_phase;
+    longint    start;
+    scene_t    kept;
+    solution_t sol;
+
+    // Traffic and clamped duties
+    adc_check_on = 1'b0;
+    checker_on   = 1'b0;
+    watch_on     = 1'b0;
+    kept = scene;
+    lone_four_scene();
+    set_adc_wait(650);
+    start_pacer(50);
+    sol = solve_frame(scene, cal);
+    for (int k = 0; k < COILS; k++)
+      if (!sol.covered[k] && k != 3) begin
+        adc_force[k] = 1'b1;
+        adc_forced_value[k] = -20000;
+      end
+    cal.limit[3] = 3000;
+    fields[2] = cal.limit[3];
+    mem_write(MEM_CALIB, 3, fields, 4'b0100, 1'b0);
+    wait_periods(3);
+
+    // Phases of the pwm edges
+    wait_phase(PEAK + 200);
+    pwm_phase[0] = int'(pwm_fall[4] - period_start[ring(period)]);
+    pwm_phase[1] = int'(pwm_rise[4] - period_start[ring(period)]);
+    wait_periods(1);
+    wait_phase(PEAK + 200);
+    check(pwm_fall[4] - period_start[ring(period)] == pwm_phase[0] &&
+          pwm_rise[4] - period_start[ring(period)] == pwm_phase[1] && pwm_phase[1] > pwm_phase[0],
+          $sformatf("bench: pwm[4] at the top duty falls at %0d and rises at %0d, not steady",
+                    pwm_phase[0], pwm_phase[1]));
+
+    // Phases of the trip
+    wait_phase(adc_wait_reg + 100);
+    adc_force[3] = 1'b1; adc_forced_value[3] = 3500;
+    wait_periods(1);
+    wait_phase(adc_wait_reg + 100);
+    adc_force[3] = 1'b0;
+    wait_phase(adc_wait_reg + 600);
+    gate_phase  = int'(gate_change[0] - period_start[ring(period)]);
+    fault_phase = int'(fault_fall_cyc - period_start[ring(period)]);
+    check(gate_en === 2'b00 && fault_n === 1'b0 && gate_change[1] == gate_change[0] && gate_phase > adc_wait_reg,
+          $sformatf("bench: no overcurrent trip on coil 3 in the readout, gate_en %b fault_n %b", gate_en, fault_n));
+    reg_write(REG_FAULT, 1 << FT_OVERCURRENT);
+    wait_periods(1);
+
+    // Delay from the frame start to edge 0, from a reset with both gates
+    // on and steady, which fall at edge 1
+    wait_phase(300);
+    check(gate_en === 2'b11, $sformatf("bench: gate_en %b before the soft reset delay is measured", gate_en));
+    start = cyc + 8;
+    fork
+      soft_reset_write(start, 2);
+      begin
+        while (gate_en !== 2'b00) @(posedge clk);
+        resync();
+      end
+    join
+    soft_reset_delay = int'(gate_change[0] - 2 - start);
+    $display("NOTE core soft reset edge 0 is %0d samples after its frame starts", soft_reset_delay);
+    check(gate_change[1] == gate_change[0] && soft_reset_delay >= 141 && soft_reset_delay <= 150,
+          $sformatf("core soft reset began %0d samples after its frame started, the write is taken after 141",
+                    soft_reset_delay));
+
+    // Sweep: pwm falls, pwm rises, then the trip for gate_en and fault_n
+    for (int target = 0; target < 4; target++)
+      for (int offset = 0; offset < 4; offset++) begin
+        int  kind, level, phase;
+        bit  trip;
+        kind  = (target < 2) ? KIND_PWM : (target == 2) ? KIND_GATE : KIND_FAULT;
+        level = (target == 1);
+        phase = (target < 2) ? pwm_phase[target] : (target == 2) ? gate_phase : fault_phase;
+        trip  = (target >= 2);
+        if (offset_reached[kind][level][offset]) continue;
+        if (trip) begin
+          while (!synced) @(posedge clk);
+          if (fault_n !== 1'b1) reg_write(REG_FAULT, 1 << FT_OVERCURRENT);
+          wait_phase(adc_wait_reg + 100);
+          check(gate_en === 2'b11 && fault_n === 1'b1,
+                $sformatf("bench: gate_en %b fault_n %b before an overcurrent trip", gate_en, fault_n));
+          adc_force[3] = 1'b1;
+        end
+        soft_reset_at(phase, offset, !trip);
+        adc_force[3] = 1'b0;
+        if (verbose)
+          $display("NOTE %.3f us core soft reset %0d edges after phase %0d", $realtime / 1000.0, offset, phase);
+      end
+
+    // Offsets reached
+    $display("NOTE core soft reset offsets reached: pwm rise %s, pwm fall %s, gate_en fall %s, fault_n fall %s",
+             offsets_of(KIND_PWM, 1), offsets_of(KIND_PWM, 0), offsets_of(KIND_GATE, 0), offsets_of(KIND_FAULT, 0));
+    $display("NOTE the pins cannot show a gate_en or fault_n rise next to a core soft reset: gate_en rise %s, fault_n rise %s",
+             offsets_of(KIND_GATE, 1), offsets_of(KIND_FAULT, 1));
+    for (int offset = 0; offset < 4; offset++) begin
+      check(offset_reached[KIND_PWM][1][offset], $sformatf("no core soft reset began %0d edges after a pwm rise", offset));
+      check(offset_reached[KIND_PWM][0][offset], $sformatf("no core soft reset began %0d edges after a pwm fall", offset));
+      check(offset_reached[KIND_GATE][0][offset], $sformatf("no core soft reset began %0d edges after a gate_en fall", offset));
+      check(offset_reached[KIND_FAULT][0][offset], $sformatf("no core soft reset began %0d edges after a fault_n fall", offset));
+    end
+
+    // Back to the traffic of the run. Frames wait until the checker is on,
+    // since the loop state it starts from is the one the last pulse cleared.
+    pacer_on = 1'b0;
+    for (int k = 0; k < COILS; k++) adc_force[k] = 1'b0;
+    while (!synced) @(posedge clk);
+    reg_write(REG_FAULT, 1 << FT_OVERCURRENT);
+    cal.limit[3] = 32767;
+    fields[2] = cal.limit[3];
+    mem_write(MEM_CALIB, 3, fields, 4'b0100, 1'b0);
+    scene = kept;
+    set_adc_wait(480);
+    wait_periods(1);
+    check(gate_en === 2'b11 && fault_n === 1'b1,
+          $sformatf("gate_en %b fault_n %b after the core soft reset sweep", gate_en, fault_n));
+
+    // The forced readouts wound up integrators that the model does not
+    // follow, so a last core soft reset clears them before checking resumes
+    wait_phase((adc_wait_reg + 1300) % PERIOD);
+    watch_on = 1'b0;
+    reg_write(REG_SOFT_RESET, 2);
+    while (gate_en !== 2'b00) @(posedge clk);
+    resync();
+    while (gate_en !== 2'b11) @(posedge clk);
+    watch_on = 1'b1;
+    check_periods("after the core soft reset sweep");
+    wait_periods(1);
+    adc_check_on = 1'b1;
+    begin_checking();
+    start_pacer();
+    wait_periods(5);
+  endtask
+
+  // =========================================================================
   // Test: resets
   // =========================================================================
 
@@ -1633,7 +1879,7 @@
       begin
         while (gate_en !== 2'b00) @(posedge clk);
         fall = cyc;
-        resync(1'b0);
+        resync();
         while (adc_cnv !== 1'b1) @(posedge clk);
         cnv = cyc;
         while (gate_en !== 2'b11) @(posedge clk);
@@ -1659,6 +1905,9 @@
     start_pacer();
     wait_periods(5);
 
+    // Core soft reset at each offset from pwm, gate_en and fault_n edges
+    soft_reset_offsets();
+
     // Test mode forces every pwm and gate_en pin low and clocks the link
     // from clk, so a frame sent meanwhile is not taken; the state it leaves
     // is cleared by the reset below
@@ -1869,7 +2118,7 @@
         begin
           // the period count restarts with the pulse
           while (gate_en !== 2'b00) @(posedge clk);
-          resync(1'b0);
+          resync();
         end
       join
       repeat (400) begin
@@ -2434,7 +2683,7 @@
       // the held write keeps the address it was posted with
       reg_write(REG_MEM_ADDR, mem_address(MEM_WORK, 9));
       reg_write(REG_SOFT_RESET, 2);
-      resync(1'b0, 1'b0);
+      resync(1'b0);
       mem_wait_idle("a write held by BIST and a core soft reset", status);
       reg_read(REG_BIST, value);
       check(value == 0, $sformatf("BIST 0x%03h after a core soft reset stopped the run", value));
@@ -2447,7 +2696,7 @@
     end
 
     // Reload and run again
-    resync(1'b0, 1'b0);
+    resync(1'b0);
     wait_init_done();
     load_calibration();
     load_tables(96, 4);
