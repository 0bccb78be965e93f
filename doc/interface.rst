.. ===========================================================================
.. interface.rst  Nufenen-SCC pins, SPI protocol and registers
.. ===========================================================================

=====================================
Nufenen-SCC interface
=====================================

1 Pins
======

The signal pins are listed below. Every output drives a 5 pF board load.

===================  =====  =========  ============================================
Pin                  Dir    Clock      Function
===================  =====  =========  ============================================
``clk``              in     clk        core clock, 117.5 MHz
``rst_n``            in     (none)     asynchronous reset, active low
``link_clk``         in     link_clk   forwarded host clock, 50 MHz
``link_frame``       in     link_clk   high for the 72 cycles of a frame
``link_data[3:0]``   in     link_clk   frame nibbles
``spi_sclk``         in     spi_sclk   SPI clock, mode 0, up to 20 MHz
``spi_cs_n``         in     spi_sclk   SPI select, active low
``spi_mosi``         in     spi_sclk   SPI data in
``spi_miso``         out    spi_sclk   SPI data out
``adc_sclk``         out    adc_sclk   ADC serial clock, clk / 4
``adc_cnv``          out    adc_sclk   ADC convert start
``adc_sdo[2:0]``     in     adc_sclk   ADC serial data, one lane a reader
``pwm[23:0]``        out    clk        coil PWM, 0 to 11 north, 12 to 23 west
``gate_en[1:0]``     out    clk        gate-driver enable, north and west bank
``fault_n``          out    clk        low while a sticky fault is set
``test_mode``        in     (static)   test mode
``scan_en``          in     clk        scan shift enable
``scan_in``          in     clk        scan chain input
``scan_out``         out    clk        scan chain output, low unless test_mode
===================  =====  =========  ============================================

2 SPI protocol
==============

2.1 Frames
----------

The port is an SPI mode 0 slave. The host drives ``spi_mosi`` on the falling
edge and the chip samples it on the rising edge of ``spi_sclk``. The chip
launches each ``spi_miso`` bit on the rising edge that samples the previous
bit. The bit is valid at the pin at most 30 ns after that edge and holds until
the next rising edge, which leaves the host 20 ns of setup at 20 MHz. ``spi_miso`` is low outside read data.

A frame starts with ``spi_cs_n`` falling and a command byte, most significant
bit first. Bit 7 is 1 for a write and bits 6:0 are the register address.

* A write frame continues with 16-bit data words. The first word goes to the
  address, and every later word to the same address again, so a stream of
  words into ``MEM_STREAM`` loads an SRAM.
* A read frame continues with 8 turnaround bits and then 16 data bits from
  the chip. More bits read the same register again.

A frame that ends before a word is complete has no effect for that word. The
chip takes a write at the rising edge that samples the word's last bit, so
``spi_cs_n`` may rise right after it. A read samples the register in the
turnaround, about 24 clk cycles after the command byte. ``spi_cs_n`` must stay
high for at least 50 ns (one ``spi_sclk`` period) between frames.

A frame in which ``spi_sclk`` has risen before ``rst_n`` rises is ignored.
After ``rst_n`` rises the port takes no command of that frame and drives
``spi_miso`` low until ``spi_cs_n`` has been high, and the next frame is
taken as usual.

2.2 Register map
----------------

The registers are 16 bits wide and are listed below. Unused bits read 0, and
writes to read-only registers or unused addresses are ignored.

=======  ================  ======  ==========================================================
Addr     Name              Access  Fields
=======  ================  ======  ==========================================================
0x00     ``ID``            RO      0x5CC1
0x01     ``CTRL``          RW      0 ``DRIVE_EN_N``, 1 ``DRIVE_EN_W``, 2 ``CFG_VALID``
0x02     ``STATUS``        RO      see 2.3
0x03     ``FAULT``         RW1C    see 2.4
0x04     ``SOFT_RESET``    W       0 link, 1 core; reads 0
0x05     ``BIST``          RW      0 start (W, reads busy), 1 done, 2 refused, 9:3 fail per SRAM
0x06     ``ADC_WAIT``      RW      10:0, default 480, used from the next period
0x07     ``KP``            RW      14:0 proportional gain, Q10
0x08     ``KI``            RW      14:0 integral gain, Q10
0x09     ``INT_LIM``       RW      14:0 integrator limit, default 16383, above 16383 acts as 16383
0x0A     ``VBUS_SCALE``    RW      15:0 duty per voltage count, Q16
0x0B     ``FRAME_PHASE``   RO      11:0 period cycle of the last good CRC word
0x0C     ``FRAMES``        RO      good frames, wraps at 65535
0x0D     ``CRC_ERRORS``    RO      discarded frames, saturates
0x0E     ``OVERWRITES``    RO      frames or sets replaced before use, saturates
0x0F     ``REUSES``        RO      bursts without a new set, saturates
0x10     ``SOLVE_CYCLES``  RO      solve latency of the last staged frame, saturates at 65535
0x11     ``DUTY_LATENCY``  RO      duty latency of the last burst
0x12     ``OC_COIL``       RO      4:0 coil of the first trip since ``OVERCURRENT`` was clear
0x13     ``PERIODS``       RO      completed periods since a reset or core soft reset, wraps
0x18     ``MEM_ADDR``      RW      8:0 word address, 14:12 SRAM select
0x19     ``MEM_CMD``       W       0 read, 1 write, 5:2 field mask, 6 flip parity
0x1A     ``MEM_STATUS``    RO      0 busy, 1 read data valid, 5:2 parity error per field
0x1B     ``MEM_STREAM``    W       next field of a streamed write
0x1C     ``MEM_DATA0``     RW      field 0, bits 14:0
0x1D     ``MEM_DATA1``     RW      field 1
0x1E     ``MEM_DATA2``     RW      field 2
0x1F     ``MEM_DATA3``     RW      field 3
=======  ================  ======  ==========================================================

The SRAM select codes are 0 ``u_loop0``, 1 ``u_loop1``, 2 ``u_calib``,
3 ``u_work``, 4 ``u_table0``, 5 ``u_table1`` and 6 ``u_table2``.

A write to ``ADC_WAIT`` is compared as the whole 16-bit word, and a value
below 40 or above 1,700 sets 40 or 1,700. ``OC_COIL`` holds the lowest coil of
the trips in one cycle. ``PERIODS`` reads 0 during the first period. A frame
that is not staged (chain or singular group) leaves ``SOLVE_CYCLES``
unchanged.

``CFG_VALID`` tells the chip that the calibration and the tables hold what
the host wrote. While it is clear, the ADC readers, the solver and coil
assignment do not read ``u_calib`` or the tables. The readers still convert,
but report currents of 0 and raise no overcurrent fault, and the loop burst
and the solver do not start. BIST and ``rst_n`` clear it, and the host sets
it after rewriting the calibration and the tables.

2.3 Status
----------

``STATUS`` holds the live state below. A core soft reset clears bits 0, 3 and 4
to 8 from its second edge. BIST clears bits 0 and 4 to 8 when it starts, and
``INIT_DONE`` stays clear until the init pass after the run.

=====  ==============  ===================================================
Bit    Name            Meaning
=====  ==============  ===================================================
0      ``INIT_DONE``   init pass finished
1      ``GATE_N``      ``gate_en[0]`` is on
2      ``GATE_W``      ``gate_en[1]`` is on
3      ``BIST_BUSY``   BIST running
4      ``SOLVING``     a solve is in progress
5      ``RANGE``       last frame had a mover or coil out of the segment
6      ``ISAT``        last solve saturated a current
7      ``CHAIN``       last frame had a chain of three or more movers
8      ``SINGULAR``    last frame had a singular group
=====  ==============  ===================================================

2.4 Faults
----------

``FAULT`` holds sticky bits. Any set bit drives ``fault_n`` low and turns both
gate enables off. Writing 1 clears a bit, and the bit sets again at once if
its cause is still present. The solver and link bits are set by events, so
after a write of 1 the solver bit sets again with the next chain or singular
frame, and the link bit after four more whole periods without a good frame
while a gate enable is on.

=====  ===============  ===================================================
Bit    Name             Set by
=====  ===============  ===================================================
6:0    ``PARITY``       parity error on a read of SRAM 0 to 6
7      ``OVERCURRENT``  a corrected current above its limit
8      ``LINK``         four periods without a good frame while enabled
9      ``SOLVER``       chain or singular group
10     ``BIST``         a BIST run failed
=====  ===============  ===================================================

2.5 Gate enables
----------------

``gate_en[0]`` is on when ``DRIVE_EN_N``, ``CFG_VALID`` and ``INIT_DONE``
are set, no fault is set, BIST is not running, no core soft reset is in
progress and ``test_mode`` is low. ``gate_en[1]`` follows ``DRIVE_EN_W`` in
the same way.

3 SRAM access over SPI
======================

SRAM access is posted. The host writes ``MEM_ADDR``, the data registers for a
write, then ``MEM_CMD``. ``MEM_STATUS`` shows busy until the access is done.
For a read, bit 1 shows that ``MEM_DATA0`` to ``MEM_DATA3`` hold the word,
and bits 5:2 show a parity error per field; a read with a parity error also
sets the SRAM's parity fault. The field mask selects the fields that a write
changes. The flip-parity bit writes each selected field with its parity bit
inverted, for fault injection. A table word has fields 0 and 1 only. A read
loads every field into ``MEM_DATA0`` to ``MEM_DATA3`` whatever the mask.
``MEM_STATUS`` bits 1 and 5:2 are set by a completed read and cleared when
the next access is posted, and a host write of a ``MEM_DATA`` register leaves
them. Select code 7 is ignored, and a ``MEM_CMD`` with bits 0 and 1 both set
is a write.

A streamed write sends fields to ``MEM_STREAM``. The fields are written into
``MEM_DATA0`` to ``MEM_DATA3`` in turn. When the last field of the word has
arrived (field 1 for a table, field 3 otherwise), the word at ``MEM_ADDR`` is
written from those registers with every field and ``MEM_ADDR`` increments, so
a ``MEM_DATA`` write or a read between the fields changes the word. A
``MEM_ADDR`` write restarts the field count. ``MEM_ADDR`` increments modulo
512, and a 64-word SRAM uses address bits 5:0.

A command written while busy is ignored. A command posted during a core soft
reset, the init pass or BIST waits until they end, and an access that was
posted earlier but not yet granted waits in the same way. The engine then
withdraws its request, so that ``MEM_STATUS`` bit 0 stays set and the access
is served whole, with the address, data and command it was posted with, once
``INIT_DONE`` is set again. An access granted at or before edge 0 of a core
soft reset completes, and a read then has its data and parity flags by
edge 2 (Nufenen-SCC specification, section 11.2).

4 Requests that meet
====================

The outcome of each meeting of requests on one resource is given below.
Where the order is free, either outcome is correct and the host must not
depend on one.

======================================================  ============================================================
Case                                                    Outcome
======================================================  ============================================================
Two requests on one SRAM in one cycle                   fixed priority (loop and copy, ADC, SPI, solver and assignment); the loser waits
SPI access against the solver or coil assignment        an SPI read, and an SPI write to ``u_work``, is served first; the solver waits one cycle for each SPI grant
SPI write to a table during a solve                     order free: the solve uses the old entry for every mover or the new entry for every mover; a write taken while coil assignment reads waits until the solver's first ``u_work`` read (at most 160 cycles), and the solve then uses the old entry
SPI write of a loss weight during a solve               order free: the solve uses the old weight for every coil or the new weight for every coil; a write taken while coil assignment reads waits as a table write does
SPI write to the staging area                           order free against the solver; the copy may take either
SPI read of an SRAM during a burst                      a loop-state read taken from the burst's first issue cycle to its last write waits for that write (at most 35 cycles), then reads the state after the burst's writes to that word
SPI write of a loop word during a burst                 waits for the burst's last write (at most 35 cycles) and lands after the burst; a field that the burst also writes takes the SPI value
SPI write of a loop word granted before the burst       the burst writes the word later and sets the integrator and last duty fields
Loop register written during a burst                    ``KP``, ``KI``, ``INT_LIM`` or ``VBUS_SCALE``: the coils issued after the write takes effect use the new value (order free)
SPI access to a loop word during a copy run             waits for at most one write of the copy; a read holds the reference before or after the copy (order free)
SPI access to ``u_calib`` during a readout              waits at most three cycles for the readers, and a write also waits while coil assignment reads; a written word is used by its reader in the old or the new form (order free)
Table or weight written with ``CFG_VALID`` clear        not held; a solve whose coil assignment was still reading when ``CFG_VALID`` was cleared stops and takes its frame again (or a newer one, no count) once ``CFG_VALID`` is set, so it uses the new word for every mover; a solve past its first ``u_work`` read ends with the words it read
``MEM_ADDR`` written while an access is posted          the posted access keeps the SRAM and word it was posted with
Frame arrives during a solve                            stored; the solver takes the newest at its next start
Two good frames before the solver starts                the older is counted in ``OVERWRITES``
Set completes during a copy run                         copied at the next window
``FAULT`` write 1 in the cycle a cause sets the bit     the bit stays set
``FAULT`` write 1 while the cause persists              the bit stays set
Counter read in the cycle of its increment              the whole count before or after the increment (order free); a write to a counter is ignored, and none is cleared by a write
``SOFT_RESET`` core during an SPI access                register accesses are taken as usual; an SRAM access granted at or before edge 0 completes, any other waits for the pulse and the init pass and is then served whole; the register file is not reset
``SOFT_RESET`` link during a frame                      the frame is dropped, no count; the next frame is taken
BIST start with a gate enable on or rising              refused, ``BIST`` bit 2 set
BIST start during a core soft reset                     held until the clear ends, then started
Drive enable written during BIST                        the whole ``CTRL`` write is dropped; ``CTRL`` stays clear until the host writes it after BIST
Drive enable written while a fault is set               ``CTRL`` takes the value; the gate enables stay off until ``FAULT`` is clear and then follow ``CTRL``
Loop burst or copy during BIST                          stopped by the start; the next burst runs after the init pass with ``CFG_VALID`` set
Solve stopped by a BIST start                           the frame it took is dropped with the solve, as for a core soft reset; a frame waiting in the store is solved after the init pass once ``CFG_VALID`` is set; ``SOLVE_CYCLES`` and ``DUTY_LATENCY`` keep their values
ADC reader fetch during BIST                            held until ``CFG_VALID`` is set again; the channels read meanwhile report 0; ``FAULT`` shows no parity fault after BIST
Frame arrives during a core soft reset or BIST          stored; solved after the init pass once ``CFG_VALID`` is set, not counted as an overwrite
======================================================  ============================================================
