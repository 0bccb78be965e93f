.. ===========================================================================
.. exceptions.rst  Timing exceptions of the die, endpoint by endpoint
.. ===========================================================================

=======================================
Timing exceptions, endpoint by endpoint
=======================================

The die's constraints hold sixteen path exceptions and three case-analysis
settings. Every path exception was traced on the closing layout (the same
netlist and routes as run r07) at the slow corner, one mode a session,
with the constraints read as at sign-off. The endpoints, their kind (data,
scan data, asynchronous pin or port) and the register groups that start
their paths come from flow/report_exceptions.tcl, run by the router once
for each mode, for example:

::

   SIGNOFF_MODE=func $(PNR) flow/report_exceptions.tcl

The table goes to build/nufenen_chip/reports/exceptions_func.tsv unless
EXCEPTION_REPORT names another file, and EXCEPTION_PINS=1 adds every
endpoint. Its endpoint counts equal the sign-off command's own count for
every exception in every mode.

1 Figures
=========

The sign-off command's figures before and after the changes of section 4
are listed below. Before is the whole run r05, after the whole run r07.

======================  ============  ============
Figure                  Run r05       Run r07
======================  ============  ============
exceptions              19            19
excepted_endpoints      10,780        4,248
timed_endpoints         51,600        51,591
======================  ============  ============

The excepted endpoints are the sum over modes and over the path exceptions,
so each endpoint counts once for its max-delay or setup line and once for
its hold line. They are 2,124 in func and in bist and none in shift, where
run r05 counted 6,460 reset endpoints. Case analysis counts as an
exception but adds no endpoints. The run r07 passed the exceptions, sdc,
constrained and crossings checks (runs/excerpts/r07_signoff.txt).

2 Exceptions
============

Each exception is listed below with the endpoints that it covers in func,
bist and shift. Scan data means the SCD pin of a scan flop.

.. list-table::
   :header-rows: 1
   :widths: 5 17 7 9 24 24 14

   * - Line
     - Command
     - Modes
     - Endpoints
     - What they are
     - Why no broader
     - Proof or assertion
   * - 79
     - ``set_case_analysis 1`` on test_mode
     - shift
     - none (132 cell arcs)
     - Link and SPI registers on clk, resets through the bypass, pwm and
       gate_en held low
     - The mode table of the specification (section 11.3) fixes the pin
     -
   * - 82
     - ``set_case_analysis 0`` on test_mode
     - func, bist
     - none (61 cell arcs)
     - Functional clocks at the two clock muxes, synchronized resets at the
       three bypass muxes, soft resets unmasked, output gates open,
       scan_out low
     - As line 79
     -
   * - 84
     - ``set_case_analysis 0`` on scan_en
     - func, bist
     - none (12,020 cell arcs)
     - Mostly the scan flops' clock-to-output arcs that their scan enable
       conditions, and the SCE pins of the three clock gates
     - As line 79. It stays free in shift, so that shift and capture cycles
       are both timed
     -
   * - 161
     - ``set_multicycle_path -setup -end 4 -from adc_sdo[*]``
     - func, bist
     - 3 / 3 / 0
     - D pin of the sdo_q sampling flop of each of the three readers
     - The three ports are the only startpoints, and each meets one plain
       flop before any logic
     - Formal proof, ``make formal`` (section 3)
   * - 163
     - ``set_multicycle_path -hold -end 3 -from adc_sdo[*]``
     - func, bist
     - 3 / 3 / 0
     - As line 161
     - As line 161. Hold returns to the edge that launched the bit
     - As line 161
   * - 169
     - ``set_multicycle_path -setup -start 2 -to adc_cnv``
     - func, bist
     - 1 / 1 / 0
     - The adc_cnv port
     - The one startpoint is cnv_q of the sequencer in reader 0
     - Pin monitor, "adc_sclk rose N cycles after adc_cnv changed"
   * - 171
     - ``set_multicycle_path -hold -start 1 -to adc_cnv``
     - func, bist
     - 1 / 1 / 0
     - As line 169
     - As line 169. Hold returns to the clk edge that launches the adc_sclk
       edge
     - As line 169
   * - 188
     - ``set_multicycle_path -setup 2`` to pwm, gate_en and fault_n
     - func, bist
     - 27 / 27 / 0
     - The 24 pwm, 2 gate_en and the fault_n ports
     - The startpoints are exactly the 27 output registers, each of which
       defers a change that follows a change
     - Pin monitor, "held a level for N cycle"
   * - 190
     - ``set_multicycle_path -hold 1`` to pwm, gate_en and fault_n
     - func, bist
     - 27 / 27 / 0
     - As line 188
     - As line 188. Hold returns to the launching edge
     - As line 188
   * - 201
     - ``set_max_delay 8.5 -ignore_clock_latency`` from link_clk to clk
     - func, bist
     - 610 / 610 / 0
     - 587 data pins read from the FIFO words (frame stage and store 520,
       CRC state 16, counters 44, frame state 7), 4 first stages of the
       write-pointer synchronizer, 19 scan data
     - Every path between the two unrelated clocks is a crossing and needs
       the bound. Every data endpoint starts at a listed crossing source
       (FIFO words, Gray write pointer)
     -
   * - 203
     - ``set_false_path -hold`` from link_clk to clk
     - func, bist
     - 610 / 610 / 0
     - As line 201
     - As line 201
     -
   * - 206
     - ``set_max_delay 8.5 -ignore_clock_latency`` from clk to link_clk
     - func, bist
     - 25 / 25 / 0
     - 4 first stages of the read-pointer synchronizer, the clear pins of
       the 2 flops of the link reset synchronizer (link soft reset), 19 scan
       data
     - As line 201, with the Gray read pointer and the link soft reset as
       sources
     -
   * - 208
     - ``set_false_path -hold`` from clk to link_clk
     - func, bist
     - 25 / 25 / 0
     - As line 206
     - As line 206
     -
   * - 212
     - ``set_max_delay 8.5 -ignore_clock_latency`` from spi_sclk to clk
     - func, bist
     - 296 / 296 / 0
     - 272 data pins of the register file and the SRAM access registers,
       the first stage of the request synchronizer, 23 scan data
     - As line 201, with the held request (address, data, write) and its
       toggle as sources
     -
   * - 214
     - ``set_false_path -hold`` from spi_sclk to clk
     - func, bist
     - 296 / 296 / 0
     - As line 212
     - As line 212
     -
   * - 217
     - ``set_max_delay 8.5 -ignore_clock_latency`` from clk to spi_sclk
     - func, bist
     - 39 / 39 / 0
     - 16 data pins (15 of the read shift register and spi_miso), loaded
       from the held read data, 23 scan data
     - As line 201, with the read data as source
     -
   * - 219
     - ``set_false_path -hold`` from clk to spi_sclk
     - func, bist
     - 39 / 39 / 0
     - As line 217
     - As line 217
     -
   * - 236
     - ``set_max_delay 8.5 -ignore_clock_latency -rise_from`` rst_n to the
       asynchronous pins
     - func, bist
     - 75 / 75 / 0
     - The clear pins of the 69 SPI flops that rst_n clears directly and of
       the 6 reset-synchronizer flops
     - Every endpoint is a clear pin that rst_n drives, and only the release
       is bounded (section 4)
     -
   * - 238
     - ``set_false_path -hold`` from rst_n to the asynchronous pins
     - func, bist
     - 75 / 75 / 0
     - As line 236
     - As line 236. The release is synchronized
     -

In shift rst_n carries no exception. It is a port of clk with the 16 ns
budget of every shift port, and recovery and removal are timed at each of
the 5,469 clear pins.

The scan data endpoints of the four crossings are the places where the
chain, stitched by location, passes from a register of one clock to one of
another. In func and bist scan_en is 0, but the kit's scan flops put no
condition on their SCD checks, so the timer keeps these hops. Under the
bound they are timed like the other crossing paths, rather than between
two clocks that have no common period.

Case analysis removes arcs and sets the mode, so it covers no endpoint. The
arc counts are those that each constant alone disables, from the timer's
disabled-edge report with that one setting taken off. A further 11,125
arcs are disabled by the netlist's own constants in every mode.

3 Multicycle paths
==================

The testbench holds a pin check for each of the two output multicycle
paths.

* adc_cnv (lines 169 and 171). At every rising edge of adc_sclk the pin
  monitor fails the run if adc_cnv changed less than 8 clk cycles before,
  so a change in the cycle of the rise fails too. The timing needs 2
  cycles. ADC_WAIT is run at its clamped limits of 40 and 1,700.
* pwm, gate_en and fault_n (lines 188 and 190). At every clk edge the pin
  monitor fails a level of one cycle on any of the 27 pins. The rule rests
  in the first 4 cycles after a reset and in the 3 cycles after a change
  of test_mode.

The ADC input (lines 161 and 163) is covered by a proof rather than a pin
check, because the specification lets bit b settle anywhere up to 17 ns
after rising edge b, so samples at the third and the fourth clk edge both
read it at the pins. The proof (tests/formal, ``make formal``, SymbiYosys
with smtbmc and z3) instantiates the lead reader and a following reader
with free inputs from reset, and shows by induction that a bit is shifted
in only in the cycle after the clk edge at which the adc_sclk register
rises, that is from the sample taken at the edge that launches rising edge
b+1, four clk cycles after the edge that launched edge b, and that the
following readers run the same sequence. With the sample strobe moved by
one step in a copy of the reader, the proof fails (an induction
counterexample on the same assertion).

4 Changes
=========

The reset bound was written from rst_n alone, so it ended at every pin that
rst_n reaches, leaves included. In func and bist that took in the A1 inputs
of the three reset bypass muxes, whose path case analysis cuts at the
select, and in every mode the pin of the bond pad on the rst_n net. Both
reset lines now end at ``all_registers -async_pins``, which the synthesis
reading of the constraints also accepts. The 9 timed endpoints that the
count lost are these leaves, which only the reset bound had timed.

The endpoints of each reset line before and after are listed below.

=========  ==============  ==============
Mode       Run r05         After
=========  ==============  ==============
func       79              75
bist       79              75
shift      3,230           3,229
=========  ==============  ==============

No other exception was narrowed. Each clock-to-clock bound covers exactly
the paths between two unrelated clocks, and its data endpoints start only
at the crossing sources that the sign-off configuration lists, so naming
the registers would cover the same endpoints and tie the constraints to
the netlist's register names. An unsynchronized crossing added later is
found by the crossings check, not hidden by the bound. The multicycle paths
already end at the ports or flops that the design relies on.

The reset bound then changed twice more, in the closing layout runs. In
shift the bound of 8.5 ns from rst_n to 5,469 clear pins crossed a repair
tree of about 3.6 mm and missed by 0.32 ns, while the specification times
every shift port at 16 ns of the 40 ns cycle against the clk pin. rst_n
now takes that budget in shift, with recovery and removal checked at every
clear pin, and the flow repairs the removal. The repair put its delay on
the trunk that func shares, and the func bound from the pad then missed by
0.24 ns: the pad passes a falling edge 2.3 ns slower than a rising one at
the slow corner. The func and bist bound therefore covers the release
(``-rise_from``), the only edge that has a timing need, since the
assertion takes effect at once. A false path on the assertion matched no
path and was dropped.

5 Open items
============

* A core soft reset clears the pwm output registers through their clear
  pins. A pwm level that began one cycle earlier is then cut to one cycle
  at the pin. That change takes no path of the output multicycle, and the
  bench meets it only when the soft reset happens to follow a pwm edge.
* The reset lines name every clear pin of the die by way of all_registers,
  so constraints that are written back from a session (the hand-off SDC of
  func and bist) list them one by one.
* Only the slow corner was traced. An exception's endpoints follow from
  its objects and the netlist, not from delays.
