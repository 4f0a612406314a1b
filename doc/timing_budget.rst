External timing budgets
=======================

The card has four external interfaces: the receive link, the transmit link, the two SDRAMs and the
SPI flash. nextpnr-ecp5 times none of them, because it takes no input or output delay
constraints, so each budget below rests on I/O paths that are fixed silicon: every flop at a pin
sits in its I/O cell (IDDR71B and ODDR71B on the link, I/O registers and ODDRX1F on the SDRAM).
Figures marked *assumed* are board or device figures that were not confirmed from a data sheet.
They must be replaced by measured or published values before a release, and the margins
recomputed.

Receive link
------------

Each of the 16 lanes runs at 600 Mb/s, so one unit interval (UI) is 1.667 ns. The forwarded clock
runs at the word rate (85.714 MHz) with the 4:3 pattern. The rx PLL multiplies it to the 300 MHz
edge clock, whose two edges sample two bits per cycle in each IDDR71B, and places those edges half
a UI after the bit boundaries of the forwarded clock. Each lane then has its own DELAYF to move its
data against the edge clock, a choice of 7 of its last 14 bits (bit alignment), and a delay of 0
to 3 words (word alignment), all set by training.

Static skew is removed by training, so it only has to fit the ranges:

=================================================  ====================================
Item                                               Range
=================================================  ====================================
DELAYF                                             128 taps of 25 ps (*assumed* tap
                                                   size), 3.2 ns, or 1.9 UI
Bit alignment                                      up to 7 bits, one word
Word alignment                                     0 to 3 words, 35.0 ns
Lane-to-lane and clock-to-lane board skew allowed  under 3 words (35 ns)
=================================================  ====================================

DELAYF covers more than one UI, so the training search always finds an eye edge and the eye
centre on every lane, whatever the static phase. What remains is the dynamic part, which the
sampling point must clear on both sides:

==========================================================  ========  ============
Item                                                        ps (p-p)  Source
==========================================================  ========  ============
Host transmitter jitter and clock-to-data skew variation    250       *assumed*
Board ISI, crosstalk and skew drift after training          150       *assumed*
rx PLL output jitter on the edge clock                      150       *assumed*
IDDR71B sampling aperture (setup plus hold)                 250       *assumed*
DELAYF quantization (one tap)                               25        *assumed*
Total                                                       825
Unit interval                                               1,667
Margin, split evenly on both sides of the sampling point    842       421 a side
==========================================================  ========  ============

The training places the sampling point in the middle of the eye it measures, so the eye seen by
the search is about 1,090 ps (1,667 less the 575 ps above that is not the aperture), some 44
DELAYF taps. Drift after training is bounded by the *assumed* 150 ps. Drift beyond it shows as CRC
errors and leads to a relock through the rx link state machine.

The 7:1 gearing rate limit of the device was recalled as 756 Mb/s at grade 8 and 620 Mb/s at
grade 7 (edge clock limits 378 and 310 MHz). These figures were not found through the search tool
and must be checked against the ECP5 and ECP5-5G Family Data Sheet, section "External Switching
Characteristics". If they hold, grade 7 runs the link 3% under its limit.

Transmit link
-------------

The 8 data lanes and the forwarded clock leave bank 3 through ODDR71B on the tx edge clock. The
clock lane sends the constant 7'b1100011, so its edges coincide with the bit boundaries of the data
lanes, and the host receives the link the same way the card does, with its own per-lane training.
The budget below is what the card leaves to the host receiver at the host's pins.

==========================================================  ========  ============
Item                                                        ps (p-p)  Source
==========================================================  ========  ============
ODDR71B lane-to-lane and clock-to-lane skew in bank 3       200       *assumed*
(static)
tx PLL output jitter                                        150       *assumed*
LVDS driver duty-cycle distortion and edge rate             100       *assumed*
Board ISI and crosstalk                                     150       *assumed*
Eye at the host pins with per-lane training                 1,267
(UI less the dynamic items)
Eye at the host pins at a fixed sampling phase              1,067
(UI less all items)
==========================================================  ========  ============

The host receiver's aperture, jitter and alignment error must fit inside the first figure if it
trains per lane, as the link specification requires, and inside the second otherwise.

SDRAM
-----

Both SDRAMs run at 125 MHz (8 ns) from CLKOP of the sdram PLL. Commands, addresses, masks and
write data leave through output registers in their I/O cells on the rising edge of CLKOP. Read data
is taken by the input registers of the data pins' I/O cells on the rising edge of CLKOP as well, so
the input and output register of a data pin share the cell's one clock net. Each device's clock pin
is driven by an ODDRX1F clocked by CLKOS, which runs 3.25 ns (146.25 degrees) after CLKOP at both
grades. CKE is held high by a constant, so synthesis ties its pin high and it has no register and
no timing.

The SDRAM figures are those of a typical 256 Mbit x16 part at speed grade -6A or -7E (Micron
256Mb x4, x8, x16 SDRAM data sheet, table "Electrical Characteristics and Recommended AC Operating
Conditions", at CL = 3). The part itself is *assumed*. Both grades allow a 6 or 7 ns clock at CL 3,
so 8 ns is inside their range. No grade-7 I/O figure was found, so every ECP5 I/O cell figure is
taken as a fifth above its grade-8 value (*assumed*). The input hold of 0.0 ns stays 0.0 ns.

=====================================================  =============  =============  ============
Figure                                                 Grade 8        Grade 7        Source
=====================================================  =============  =============  ============
Access time from clock, tAC (CL 3)                     5.4 ns max     5.4 ns max     SDRAM data
                                                                                     sheet
Output hold, tOH                                       3.0 ns min     3.0 ns min     SDRAM data
                                                                                     sheet
Input setup, tAS, tCMS, tDS, tCKS                      1.5 ns min     1.5 ns min     SDRAM data
                                                                                     sheet
Input hold, tAH, tCMH, tDH, tCKH                       0.8 ns min     0.8 ns min     SDRAM data
                                                                                     sheet
ECP5 output register clock-to-pad, tCO                 2.0 to 3.5 ns  2.4 to 4.2 ns  *assumed*
Spread of tCO between two outputs on banks 0 and 1     0.5 ns         0.6 ns         *assumed*
ECP5 input register setup, data at the pad             1.0 ns         1.2 ns         *assumed*
ECP5 input register hold, data at the pad              0.0 ns         0.0 ns         *assumed*
CLKOS against CLKOP static phase error                 0.1 ns         0.1 ns         *assumed*
Board flight time, each way                            0.3 to 0.5 ns  0.3 to 0.5 ns  *assumed*
Clock and signal length mismatch                       0.1 ns         0.1 ns         *assumed*
=====================================================  =============  =============  ============

Timing paths
~~~~~~~~~~~~

Every path is referred to the CLKOP edge at the I/O registers (time 0). The pin clock edge leaves
its ODDRX1F at 3.25 ns, and the SDRAM registers a command on the pin clock edge that follows the
CLKOP edge that launched it. The write paths cover commands, addresses, masks and write data. The
budget terms are those of grade 8, and a grade-7 figure replaces its grade-8 figure where the
table above has one.

================================  ============  ============  ==============================================  =======  =======
Path                              Launch        Capture       Budget terms (grade 8)                          Grade 8  Grade 7
================================  ============  ============  ==============================================  =======  =======
Write setup at the SDRAM          CLKOP at 0    SDRAM clock   3.25 - 0.5 - 0.1 - 0.1 - 1.5 (pin clock phase,  1.05 ns  0.95 ns
                                                              tCO spread, phase error, mismatch, tIS)
Write hold at the SDRAM           CLKOP at 8    SDRAM clock   8.0 - 3.25 - 0.5 - 0.1 - 0.1 - 0.8 (next        3.25 ns  3.15 ns
                                                              launch, pin clock phase, tCO spread, phase
                                                              error, mismatch, tIH)
Read valid from, at the pads      SDRAM clock   FPGA pads     3.25 + 0.1 + 3.5 + 0.5 + 16.0 + 5.4 + 0.5 (pin  29.25    29.95
                                                              clock phase, phase error, tCO max, flight, two  ns       ns
                                                              clocks, tAC, flight)
Read valid until, at the pads     SDRAM clock   FPGA pads     3.25 - 0.1 + 2.0 + 0.3 + 24.0 + 3.0 + 0.3 (pin  32.75    33.15
                                                              clock phase, phase error, tCO min, flight,      ns       ns
                                                              three clocks, tOH, flight)
Read setup, input register        SDRAM clock   CLKOP at 32   32.0 - 1.0 - 29.25 (capture edge, input setup,  1.75 ns  0.85 ns
                                                              valid from)
Read hold, input register         SDRAM clock   CLKOP at 32   32.75 - 32.0 - 0.0 (valid until, capture edge,  0.75 ns  1.15 ns
                                                              input hold)
================================  ============  ============  ==============================================  =======  =======

The least margin is 0.75 ns, the read hold at grade 8, and the least at grade 7 is 0.85 ns, the
read setup. The read window at the FPGA pads is 3.5 ns wide at grade 8 and 3.2 ns at grade 7. The
SDRAM drives its data for CL = 3 from tAC after the second clock after the READ until tOH after the
third, and the pin clock itself arrives at the SDRAM tCO plus one flight after its CLKOS edge, so
the round trip adds two flights and one tCO.

Pin clock phase
~~~~~~~~~~~~~~~

The pin clock phase P moves the write capture at the SDRAM and the read window at the FPGA pads
together, and each path bounds it. For a margin of at least 0.5 ns on every path:

=======================  ===================================  ==============  ==============
Path                     Bound                                Grade 8         Grade 7
=======================  ===================================  ==============  ==============
Write setup              P >= 2.2 + tCO spread                P >= 2.7 ns     P >= 2.8 ns
Write hold               P <= 6.5 - tCO spread                P <= 6.0 ns     P <= 5.9 ns
Read setup               P <= 9.0 - input setup - tCO max     P <= 4.5 ns     P <= 3.6 ns
Read hold                P >= 5.0 + input hold - tCO min      P >= 3.0 ns     P >= 2.6 ns
=======================  ===================================  ==============  ==============

Both grades therefore need P between 3.0 and 3.6 ns. FPHASE sets the phase in steps of an eighth
of a VCO cycle (0.25 ns at 500 MHz), and 3.25 ns gives the largest least margin of the steps in
that range (0.75 ns against 0.6 ns at 3.5 ns). The earlier phase of 4.0 ns (180 degrees) leaves the
grade-7 read setup 0.1 ns. Two other ways to move the read window were set aside. A capture clock
later than CLKOP must also clock the write data flops, since both registers of a data pin share
the I/O cell's clock net, and a capture outside the I/O cell loses its fixed pad timing. An input
delay (DELAYG) makes the data later still and cannot help the setup side.

Read capture
~~~~~~~~~~~~

The data sheet defines CAS latency at the SDRAM's own clock. With a READ registered at edge n, the
first word is valid from tAC after edge n + CL - 1 until tOH after edge n + CL, so a flop on that
clock takes it at edge n + CL. Referred to CLKOP with no board delay, that window runs from 24.65 to
30.25 ns and holds no CLKOP edge. The round trip (the pin clock's tCO and its flight, and the
flight of the data back) moves it onto the CLKOP edge at 32 ns, the fourth after the READ leaves
its register. The capture therefore needs a round trip of more than 1.75 ns plus the input
register's hold and less than 7.35 ns less its setup. With the phase error the figures above give
2.5 to 4.6 ns at grade 8 and 2.9 to 5.3 ns at grade 7, and a margin of 0.5 ns on both sides allows
2.25 to 5.85 ns at grade 8 and 2.25 to 5.65 ns at grade 7.

``READ_DELAY`` is the number of cycles from the one in which the controller issues a READ to the
one in which the first word is in ``read_data``. The controller derives it from ``CAS_LATENCY``:

=================================================  ======
Step                                               Cycles
=================================================  ======
Command register to the pin register               3
CAS latency                                        3
Round trip, up to the fourth CLKOP edge            1
``read_data`` register after the input register    1
``READ_DELAY``                                     8
=================================================  ======

The data bus turns around with one idle cycle in each direction. After a write the FPGA releases
DQ before the SDRAM drives it (tLZ 1.0 ns min after the clock), and after a read the SDRAM releases
DQ within tHZ (5.4 ns max) before the FPGA drives it again. The data enable flops stay in the
fabric, because nextpnr-ecp5 0.11.1 did not pack a tristate flop into a PIOB cell of the top edge
in the pin-check run, and a full idle cycle makes their timing uncritical.

Simulation
~~~~~~~~~~

The SDRAM model drives each word only inside the data sheet's window, with tAC and tOH as delays,
and leaves the bus unknown outside it, so a capture on a neighbouring edge takes an unknown value
or another word. It reports every command, address, mask or write data change inside tIS before or
tIH after its clock edge. The SDRAM and top-level testbenches delay every FPGA output by one tCO
and one flight, and the read data by one flight. The SDRAM testbench also skews the other outputs
against the pin clocks, and times every read word that reaches ``read_data`` at the FPGA pads
against the input register's setup and hold for the grade. With ``+margin=0.5`` every window, in
the model and at the pads, is 0.5 ns wider on both sides, so a run passes only with the margin
that this budget claims. ``make -C tb/sdram run`` runs the four corners below, and a round trip of
5.7 ns at grade 7, which must fail on the read setup.

=========  =============  =========  ========  ==========  ================================
Grade      Outputs (ns)   Back (ns)  Skew      Round trip  Corner
=========  =============  =========  ========  ==========  ================================
8          2.2            0.3        -0.7 ns   2.5 ns      fast, data early at the SDRAM
8          4.1            0.5        +0.7 ns   4.6 ns      slow, data late at the SDRAM
7          2.6            0.3        -0.8 ns   2.9 ns      fast, data early at the SDRAM
7          4.8            0.5        +0.8 ns   5.3 ns      slow, data late at the SDRAM
=========  =============  =========  ========  ==========  ================================

The output delays include the phase error, and the skew is the tCO spread, the phase error and
the length mismatch. At 1ba4f26 all four corners pass with 585,249 read words timed in each
(runs/2026-12-24-sdram-grade7.md). With the same margin the testbench passed at round trips of 2.3 and 5.8 ns at grade 8 and 5.6 ns at grade 7, and failed at
2.2 and 5.9 ns at grade 8 and at 5.7 ns at grade 7, and with the 4.0 ns pin clock phase at the
grade-7 slow corner (0.1 ns of read setup). It failed with a skew of +1.3 ns (write setup) and
-3.5 ns (write hold) at grade 7. It also fails with ``READ_DELAY`` one cycle short or long (the
planted faults ``capture_early`` and ``capture_late`` of ``tb/sdram/mutants.sh``), which run with
no margin. The top-level testbench runs the grade-8 slow corner without the phase error, skew or
margin, and checks that the pin clock rises 3.25 ns after CLKOP.

Every SDRAM output and input flop must sit in its I/O cell for the figures above to hold. The
pin-check design drives the SDRAM pins from the SDRAM controller itself, and ``tb/pins/run.sh``
fails unless every command, address and mask pin has its output register in its I/O cell and every
data pin both its output and its input register, all clocked by the sdram PLL's CLKOP without
inversion, and unless both clock pins are ODDRX1F on CLKOS at 3.25 ns after CLKOP. In its runs at
grade 8 and grade 7 (nextpnr-ecp5 0.11.1, seed 1) the 55 output and 32 input registers were in
their I/O cells. The check was seen to fail on all 32 data pins with the capture flops on the
falling clock edge (nextpnr packs them with the input clock inverted) and with the capture flops
not marked ``syn_useioff``, and on a pin clock phase other than 3.25 ns. A flop marked
``syn_useioff`` is packed only if nothing else shares it: yosys merges flops that have the same
input, and the merged flop then fails to pack into several I/O cells.

SPI flash
---------

The flash sits on the configuration pins of bank 8 at 3.3 V. Its clock is the dedicated MCLK pin,
driven after configuration through USRMCLK, and the other three lines are ordinary I/O. The ctrl
logic must spend at least four ctrl cycles on each bit, so that the flash clock runs at 12.5 MHz or
less (80 ns, 40 ns a half period). Data to the flash changes on the falling clock edge and is sampled by the flash on
the rising edge. Data from the flash changes after the falling edge and is sampled by ctrl on the
rising edge. The flash unit holds each clock level for two ctrl cycles (``FLASH_HALF_PERIOD``),
takes MISO into a register at the ctrl edge that drives the clock high and shifts it in at the
edge that drives it low.

=========================================  ==========  ============
Figure                                     Value       Source
=========================================  ==========  ============
USRMCLK to MCLK pin delay                  0 to 10 ns  *assumed*
ECP5 fabric flop to pad, flash outputs     up to 5 ns  *assumed*
ECP5 input setup at the pad, fabric flop   3 ns        *assumed*
Flash clock-low to output valid, tV        8 ns max    *assumed*
Flash input setup and hold, tDS and tDH    2 and 3 ns  *assumed*
Board flight, each way                     1 ns        *assumed*
=========================================  ==========  ============

With the falling clock edge leaving ctrl at time 0 and the rising edge at 40 ns:

=====================================  ============================  ========
Path                                   Arithmetic                    Margin
=====================================  ============================  ========
Data to the flash, setup               40 + 0 + 1 - (5 + 1) - 2      33 ns
Data to the flash, hold                80 + 1 - (40 + 10 + 1) - 3    27 ns
Data from the flash, setup at ctrl     40 - 3 - (10 + 1 + 8 + 1)     17 ns
=====================================  ============================  ========

The half period of 40 ns covers the unknown USRMCLK delay several times over, which is why the
flash clock runs at a quarter of the ctrl clock rather than at half of it. The flash is only used
for image updates and reboots, so the rate does not matter. The flash part, its timing and the
USRMCLK delay are all *assumed*.

What was and was not run
------------------------

The balls, I/O standards, I/O cell packing, clock routing and the SDRAM pin clock phase behind
these budgets were checked by ``tb/pins/run.sh`` (nextpnr-ecp5 0.11.1, grade 8 and 7). No figure
in this document was measured on a board or computed by a timing tool. The arithmetic is by hand
from the figures in the tables, because nextpnr has no way to time a path to a pin, and the SDRAM
testbench repeats the SDRAM arithmetic in simulation at the board corners. The grade-7 I/O figures
are an *assumed* scaling.
