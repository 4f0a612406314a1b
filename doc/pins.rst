Pin and bank plan
=================

The design sits on an LFE5U-85F in the CABGA554 package. The pinout below is fixed for both speed
grades, because the board does not change between them. Every ball is chosen by rule from the
Trellis database of the device (``iodb.json`` of the installed Project Trellis), which gives each
bonded ball its PIO site, bank, pin function and DQS group. ``scripts/pinplan.py`` applies the rules,
checks the result and writes both ``constraints/skn.lpf`` and the tables in this document.
``python3 scripts/pinplan.py --check`` fails when either file differs from what the rules give, and
``tb/pins/run.sh`` places a pin-check design with these constraints.

Banks
-----

Banks 0 and 1 on the top edge run at 3.3 V and carry both SDRAMs, the board oscillator and the
reboot line. Banks 7 and 6 on the left edge and bank 3 on the right edge run at 2.5 V and carry the
link. Bank 8 holds the configuration pins at 3.3 V, shared with the SPI flash. Bank 2 and bank 4
are not used by the design, so their VCCIO is left to the board.

The bonded counts come from the Trellis database and are produced by
``python3 scripts/pinplan.py --counts``. They confirm the figures used in the architecture: the
bottom edge (bank 4) bonds 14 user I/Os in this package, and banks 0 and 1 together bond 72. The
package bonds 259 user I/Os in all. The bank table at the end of this document lists them per
bank, with the balls the design uses (a differential pair counts two).

Selection rules
---------------

The balls are chosen in this order, and the generator stops with an error on any conflict.

1. ``osc_clk`` goes to the ball whose function is ``PCLKT0_0`` (A12), a primary clock input on
   bank 0. Its complement ball (A13) is left unused so that no SDRAM line switches next to the
   clock input.
2. ``link_rx_clk`` goes to the ball whose function is ``ULC_GPLL0T_IN`` (C2, complement C1), the
   dedicated input of the upper-left PLL.
3. The 16 receive lanes take the true (A) side of the remaining A/B pairs of bank 7 in ball order
   down the left edge, seven pairs, then the first nine A/B pairs of bank 6. Lane numbers follow the
   edge from top to bottom.
4. The transmit link takes the first nine A/B pairs of bank 3 in ball order. The forwarded clock
   takes the fifth of them, in the middle of its lanes, and the eight data lanes the others in
   order.
5. The SDRAM takes the top-edge balls of banks 0 and 1 from left to right: device 0 (its clock,
   then ``sdram_dqm[0]`` with ``sdram_dq[7:0]``, then ``sdram_dqm[1]`` with ``sdram_dq[15:8]``),
   then the shared command, bank and address lines, then device 1 in the same order with
   ``sdram_dqm[3:2]`` and ``sdram_dq[31:16]``. Each device keeps its byte lanes in one bank and the
   shared lines sit between the two devices, across the bank 0 and bank 1 boundary.
6. ``reboot_n`` takes the next free top-edge ball.
7. The flash pins take the configuration balls by function: ``CSSPIN`` (AA2) for the chip select,
   ``MOSI`` (AE2) and ``MISO`` (AD2). The flash clock is the dedicated MCLK pin, reached through
   the ``USRMCLK`` primitive, so it has no LPF entry.

The checks applied to the result are: no ball given twice (complement balls included), every
complement ball bonded and in the same PIO pair, LVDS outputs only on the A/B pairs of banks 2, 3,
6 and 7, LVDS inputs only on the true side of a pair, on-chip differential termination only on
the left and right banks, one VCCIO per bank matching the I/O standards placed in it, no ball on
bank 4, the receive clock on the upper-left PLL input, the oscillator on A12, and lanes in ball
order.

Differential standards
----------------------

The link pairs use ``IO_TYPE=LVDS`` (LVDS25) and are declared in the RTL and the LPF by their true
side only. nextpnr-ecp5 places the complement ball of each pair itself, so the complement balls in
the table below have no LPF entry but are used by the design and must be routed as pairs on the
board. The receive pairs, clock included, use the on-chip 100 ohm differential termination
(``DIFFRESISTOR=100``). The transmit pairs are terminated at the receiver on the host side.

The ECP5 and ECP5-5G sysI/O Usage Guide, section "sysIO Buffer Overview", states that PIOA and
PIOB form one differential pair and PIOC and PIOD another, and that the true LVDS driver is
connected only to the A/B pair. It also describes the top and
bottom edges as mainly 3.3 V I/O and groups the left and right edges into 16-I/O DQS groups. The
guide's table of standards per bank was not found through the search tool, so the restriction to
the left and right banks was taken from the Trellis tile data instead, which lists every setting
that each I/O tile can take:

==================================  ===============  ===============  ============
Tiles                               True LVDS        LVDS input       100 ohm
                                    output                            termination
==================================  ===============  ===============  ============
Left and right (``PICL*``,          PIOA only        PIOA and PIOC    PIOA and PIOC
``PICR*``)
Top (``PICT*``, ``PIOT*``)          none (emulated   none             none
                                    LVDS25E only)
Bottom (``PICB*``)                  none             none             none
==================================  ===============  ===============  ============

The generator reads these settings from the installed tile data at run time and fails if a port
asks for a true LVDS output or a termination that its edge and PIO do not offer. It also keeps the
bank rule (banks 2, 3, 6 and 7) and fails if either check does.

nextpnr-ecp5 0.11.1 does not enforce either rule. A throwaway design with ``IO_TYPE=LVDS`` outputs
on A14 (bank 1), on C4 (the C/D pair of bank 7) and on AA22 (bank 4) placed and routed without a
warning, in a throwaway run that was not kept. The generator's own checks are therefore the only
guard. Each was seen to fail once: the bank rule with bank 3 removed from its list, and the tile-data check with the right
edge's true LVDS driver removed from the settings it had read.

SDRAM on the top edge
---------------------

The requirements place the SDRAM on the bottom edge. Two 16-bit SDRAMs that share address,
command and clock need 58 pins:

======================================  =====
Signal                                  Pins
======================================  =====
``sdram_dq``                            32
``sdram_dqm``                           4
``sdram_a``                             13
``sdram_ba``                            2
CKE, CS#, RAS#, CAS#, WE#               5
``sdram_clk`` (one per device)          2
Total                                   58
======================================  =====

Bank 4, the only bank on the bottom edge, bonds 14 user I/Os in CABGA554, 44 fewer than needed,
so the package rules out the bottom edge. The package is the external figure and is kept: the
SDRAMs sit on banks 0 and 1, which bond 72 balls. The SDRAM, the oscillator and ``reboot_n`` take
60 of them and 12 stay free, listed below the bank table.

Clock resources
---------------

The four PLLs, the edge clock synchronizers and the dividers were placed by nextpnr-ecp5 0.11.1 in
the pin-check run. The site names are nextpnr's bel names.

=====  ==================  ==========================  ==============================
PLL    Site                Input                       Outputs
=====  ==================  ==========================  ==============================
rx     X1/Y4/EHXPLL_UL     ``link_rx_clk`` (C2), on    CLKOS rx edge 300 MHz, CLKOP
                           the dedicated ULC_GPLL0     feedback
                           path
sdram  X125/Y4/EHXPLL_UR   ``osc_clk`` (A12)           CLKOP sdram 125 MHz, CLKOS pin
                                                       clock copy
core   X2/Y94/EHXPLL_LL    ``osc_clk`` (A12)           CLKOP core 90 MHz
tx     X124/Y94/EHXPLL_LR  ``osc_clk`` (A12)           CLKOP tx edge 300 MHz, CLKOS
                                                       ctrl 50 MHz
=====  ==================  ==========================  ==============================

nextpnr places the rx PLL next to its dedicated input by itself. It does not place the other three
by corner: without a placement attribute it put the tx PLL at the upper right and the sdram PLL at
the lower right, and an LPF ``LOCATE COMP`` on a PLL instance was ignored without a message. The
corners above must therefore be fixed in the RTL with a ``BEL`` attribute on each PLL instance (for
example ``(* BEL = "X124/Y94/EHXPLL_LR" *)`` on the tx PLL), which nextpnr honours, as the
pin-check design does. The tx PLL sits
at the lower right because bank 3 is the lower half of the right edge, and the sdram PLL at the
upper right next to bank 1. The oscillator reaches the three PLLs away from bank 0 through the
primary clock network.

=================  ==========================  ============================================
Edge clock         Site                        Use
=================  ==========================  ============================================
rx ECLKSYNCB       X0/Y46/ECLKSYNC0_BK7        rx edge clock for banks 7 and 6
rx ECLK buffers    X0/Y46/ECLKBUF0 (bank 7),   nextpnr extends the bank 7 edge clock into
                   X0/Y47/ECLKBUF0 (bank 6)    bank 6 for lanes 7 to 15
rx CLKDIVF         X0/Y46/CLKDIV0 (CLKDIV_L0)  rx word clock, divide by 3.5
tx ECLKSYNCB       X126/Y47/ECLKSYNC0_BK3      tx edge clock for bank 3
tx ECLK buffer     X126/Y47/ECLKBUF0           bank 3 edge clock
tx CLKDIVF         X126/Y46/CLKDIV0            tx word clock, divide by 3.5
                   (CLKDIV_R0)
=================  ==========================  ============================================

The receive lanes span banks 7 and 6, yet one ECLKSYNCB and one CLKDIVF serve all of them, so
every IDDR71B sees the same word clock phase. The edge clock delay differs between the two banks
by the buffer, and that difference is absorbed by the per-lane bit alignment.

Constraints file
----------------

``constraints/skn.lpf`` is arranged by clock and then by interface. It holds a ``FREQUENCY PORT``
for each of the two clock inputs, and a ``LOCATE COMP`` and an ``IOBUF`` line for every port bit.
No ``FREQUENCY NET`` is needed: nextpnr-ecp5 0.11.1 derives a constraint for every PLL output
(CLKOP and CLKOS), through ECLKSYNCB, and through CLKDIVF with its divide by 3.5, and the pin-check
run logged a derived constraint for each of them (300 MHz rx and tx edge, 85.7 MHz rx and tx word,
50 MHz ctrl, 125 MHz sdram and its shifted copy, 90 MHz core). The LPF therefore names no internal
net, and the RTL is free to name its clock nets as it likes.

The SDRAM outputs use 8 mA with the fast slew rate and the two SDRAM clocks 12 mA, so that each
clock drives its device's single input with a clean edge. The flash outputs use the slow slew rate
and the flash input a pull-up. ``reboot_n`` is an open-drain output at 4 mA: it only ever pulls
PROGRAMN low, and the board's pull-up on PROGRAMN holds it high otherwise.

Pin check
---------

``tb/pins/run.sh`` synthesizes ``tb/pins/skn_pins_top.sv``, a design with exactly the top-level
ports of the card, all four PLLs at their real settings, both ECLKSYNCB and CLKDIVF pairs, an
IDDR71B with DELAYF on every receive lane, an ODDR71B on every transmit lane and on the forwarded
clock, ODDRX1F for both SDRAM clocks, the SDRAM controller itself on the other SDRAM pins with
tristate data, clock crossings through the blocks of ``rtl/common``, and USRMCLK for the flash. It
then runs::

   yosys -p "read_slang <yosys>/ecp5/cells_bb.v ... rtl/sdram/sdram_controller.sv tb/pins/skn_pins_top.sv --top skn_pins_top; synth_ecp5 ..."
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/skn.lpf --placer static --seed 1 ...
   python3 tb/pins/check_pins.py ...

The check fails unless every port bit has a ``LOCATE`` and an ``IO_TYPE`` and sits on the PIO of
its ball, every PLL is on its corner, the nextpnr log holds no warning or error, and every clock
that nextpnr reports runs on a constraint taken from the LPF or derived from it. It also fails
unless every SDRAM command, address and mask pin has its output register in its I/O cell and every
data pin both its output and its input register, all on the sdram PLL's CLKOP without inversion
(CKE is tied high and has no register). It was seen to fail on three altered copies of the LPF:
one ``LOCATE`` removed (nextpnr stops with "IO 'sdram_a[3]' is unconstrained in LPF"), an unknown
``IO_TYPE`` (nextpnr aborts while setting the bank voltage), and the oscillator's ``FREQUENCY``
removed (four clocks fall back to nextpnr's 12 MHz default and the check reports each). The I/O
register check was seen to fail with 32 problems, one for each data pin, both with the
controller's read capture flops on the falling edge and with them not marked ``syn_useioff``.

In the run of ``tb/pins/run.sh`` on the committed LPF (seed 1, static placer), all 89 port bits
were placed on their balls with no warning, the 55 output and 32 input registers of the SDRAM
pins were in their I/O cells on CLKOP, and every clock met its constraint in that small design.
The smallest margin was the sdram clock at 158.4 MHz against 125 MHz. With ``GRADE=7`` (nextpnr
``--speed 7``) the same design and LPF also passed every check, the sdram clock reaching
134.7 MHz. With SDRAM pin flops of its own in place of the controller, the pin-check design had
reached 229.2 MHz at grade 8 and 201.3 MHz at grade 7. These Fmax figures only show that the clock
network is constrained and routable. They say nothing about the full design. The same run also
checks the design's clock crossings, as described in the clock and reset plan, section "Clock
crossings".

Bank and port tables
--------------------

The tables below are written by ``scripts/pinplan.py``.

.. begin generated pin table

.. table:: Bonded and used user I/Os per bank

   ====  =============  =========  ======  ====
   Bank  Edge           VCCIO (V)  Bonded  Used
   ====  =============  =========  ======  ====
   0     top            3.3        32      31
   1     top            3.3        40      29
   2     right          unused     32      0
   3     right          2.5        48      18
   4     bottom         unused     14      0
   6     left           2.5        48      18
   7     left           2.5        32      16
   8     configuration  3.3        13      3
   all                             259     115
   ====  =============  =========  ======  ====

Unused balls on banks 0 and 1 (12): A13, A22, B21, C21, D21, E21, C22, D22, A23, B23, A24, A25.

.. table:: Ball of every port bit

   ================  =====  ====  ======  ====  ======  ========  ===============  ====================  ========================
   Port              Dir    Ball  Compl.  Bank  PIO     Standard  Termination      Drive                 Pin function
   ================  =====  ====  ======  ====  ======  ========  ===============  ====================  ========================
   osc_clk           in     A12           0     PT65A   LVCMOS33  none                                   PCLKT0_0
   link_rx_clk       in     C2    C1      7     PL11A   LVDS      100 ohm on chip                        ULC_GPLL0T_IN
   link_rx_data[0]   in     D4    D3      7     PL14A   LVDS      100 ohm on chip
   link_rx_data[1]   in     D2    E1      7     PL17A   LVDS      100 ohm on chip
   link_rx_data[2]   in     F2    F1      7     PL20A   LVDS      100 ohm on chip
   link_rx_data[3]   in     F5    F4      7     PL35A   LVDS      100 ohm on chip
   link_rx_data[4]   in     J6    K6      7     PL38A   LVDS      100 ohm on chip
   link_rx_data[5]   in     K5    J4      7     PL41A   LVDS      100 ohm on chip                        GR_PCLK7_1
   link_rx_data[6]   in     K4    L4      7     PL44A   LVDS      100 ohm on chip                        PCLKT7_1
   link_rx_data[7]   in     H3    J3      6     PL47A   LVDS      100 ohm on chip                        PCLKT6_1
   link_rx_data[8]   in     K2    J1      6     PL50A   LVDS      100 ohm on chip                        GR_PCLK6_0
   link_rx_data[9]   in     L2    M1      6     PL53A   LVDS      100 ohm on chip
   link_rx_data[10]  in     N1    N2      6     PL56A   LVDS      100 ohm on chip
   link_rx_data[11]  in     P4    P5      6     PL71A   LVDS      100 ohm on chip
   link_rx_data[12]  in     R4    T5      6     PL74A   LVDS      100 ohm on chip
   link_rx_data[13]  in     V4    U5      6     PL77A   LVDS      100 ohm on chip
   link_rx_data[14]  in     W4    V6      6     PL80A   LVDS      100 ohm on chip
   link_rx_data[15]  in     T3    U3      6     PL83A   LVDS      100 ohm on chip
   link_tx_clk       out    P23   P22     3     PR71A   LVDS      none             LVDS driver
   link_tx_data[0]   out    H24   J24     3     PR47A   LVDS      none             LVDS driver           PCLKT3_1
   link_tx_data[1]   out    K25   J26     3     PR50A   LVDS      none             LVDS driver           GR_PCLK3_0
   link_tx_data[2]   out    L25   M26     3     PR53A   LVDS      none             LVDS driver
   link_tx_data[3]   out    N26   N25     3     PR56A   LVDS      none             LVDS driver
   link_tx_data[4]   out    R23   T22     3     PR74A   LVDS      none             LVDS driver
   link_tx_data[5]   out    V23   U22     3     PR77A   LVDS      none             LVDS driver
   link_tx_data[6]   out    W23   V21     3     PR80A   LVDS      none             LVDS driver
   link_tx_data[7]   out    T24   U24     3     PR83A   LVDS      none             LVDS driver
   sdram_clk[0]      out    A2            0     PT4A    LVCMOS33  none             12 mA fast            ULC_GPLL1T_IN
   sdram_clk[1]      out    A15           1     PT78B   LVCMOS33  none             12 mA fast
   sdram_cke         out    C9            0     PT51B   LVCMOS33  none             8 mA fast
   sdram_cs_n        out    E10           0     PT54A   LVCMOS33  none             8 mA fast
   sdram_ras_n       out    D10           0     PT54B   LVCMOS33  none             8 mA fast
   sdram_cas_n       out    C10           0     PT56A   LVCMOS33  none             8 mA fast
   sdram_we_n        out    B10           0     PT56B   LVCMOS33  none             8 mA fast
   sdram_ba[0]       out    A10           0     PT58A   LVCMOS33  none             8 mA fast
   sdram_ba[1]       out    A11           0     PT58B   LVCMOS33  none             8 mA fast
   sdram_a[0]        out    C11           0     PT60A   LVCMOS33  none             8 mA fast             GR_PCLK0_1
   sdram_a[1]        out    B11           0     PT60B   LVCMOS33  none             8 mA fast             GR_PCLK0_0
   sdram_a[2]        out    E11           0     PT63A   LVCMOS33  none             8 mA fast             PCLKT0_1
   sdram_a[3]        out    D11           0     PT63B   LVCMOS33  none             8 mA fast             PCLKC0_1
   sdram_a[4]        out    E13           1     PT69A   LVCMOS33  none             8 mA fast             PCLKT1_1
   sdram_a[5]        out    E14           1     PT69B   LVCMOS33  none             8 mA fast             PCLKC1_1
   sdram_a[6]        out    D13           1     PT71A   LVCMOS33  none             8 mA fast             PCLKT1_0
   sdram_a[7]        out    D14           1     PT71B   LVCMOS33  none             8 mA fast             PCLKC1_0
   sdram_a[8]        out    C13           1     PT74A   LVCMOS33  none             8 mA fast             GR_PCLK1_0
   sdram_a[9]        out    C14           1     PT74B   LVCMOS33  none             8 mA fast             GR_PCLK1_1
   sdram_a[10]       out    B13           1     PT76A   LVCMOS33  none             8 mA fast
   sdram_a[11]       out    B14           1     PT76B   LVCMOS33  none             8 mA fast
   sdram_a[12]       out    A14           1     PT78A   LVCMOS33  none             8 mA fast
   sdram_dqm[0]      out    A3            0     PT4B    LVCMOS33  none             8 mA fast             ULC_GPLL1C_IN
   sdram_dqm[1]      out    A5            0     PT15A   LVCMOS33  none             8 mA fast
   sdram_dqm[2]      out    D16           1     PT80A   LVCMOS33  none             8 mA fast
   sdram_dqm[3]      out    E17           1     PT98B   LVCMOS33  none             8 mA fast
   sdram_dq[0]       inout  B4            0     PT6A    LVCMOS33  none             8 mA fast
   sdram_dq[1]       inout  A4            0     PT6B    LVCMOS33  none             8 mA fast
   sdram_dq[2]       inout  D5            0     PT9A    LVCMOS33  none             8 mA fast
   sdram_dq[3]       inout  C5            0     PT9B    LVCMOS33  none             8 mA fast
   sdram_dq[4]       inout  E6            0     PT11A   LVCMOS33  none             8 mA fast
   sdram_dq[5]       inout  D6            0     PT11B   LVCMOS33  none             8 mA fast
   sdram_dq[6]       inout  C6            0     PT13A   LVCMOS33  none             8 mA fast
   sdram_dq[7]       inout  B6            0     PT13B   LVCMOS33  none             8 mA fast
   sdram_dq[8]       inout  A6            0     PT15B   LVCMOS33  none             8 mA fast
   sdram_dq[9]       inout  A8            0     PT18A   LVCMOS33  none             8 mA fast
   sdram_dq[10]      inout  A9            0     PT18B   LVCMOS33  none             8 mA fast
   sdram_dq[11]      inout  B8            0     PT20A   LVCMOS33  none             8 mA fast
   sdram_dq[12]      inout  C8            0     PT20B   LVCMOS33  none             8 mA fast
   sdram_dq[13]      inout  E8            0     PT49A   LVCMOS33  none             8 mA fast
   sdram_dq[14]      inout  D8            0     PT49B   LVCMOS33  none             8 mA fast
   sdram_dq[15]      inout  D9            0     PT51A   LVCMOS33  none             8 mA fast
   sdram_dq[16]      inout  E16           1     PT80B   LVCMOS33  none             8 mA fast
   sdram_dq[17]      inout  B16           1     PT83A   LVCMOS33  none             8 mA fast
   sdram_dq[18]      inout  C16           1     PT83B   LVCMOS33  none             8 mA fast
   sdram_dq[19]      inout  A16           1     PT85A   LVCMOS33  none             8 mA fast
   sdram_dq[20]      inout  A17           1     PT85B   LVCMOS33  none             8 mA fast
   sdram_dq[21]      inout  B17           1     PT96A   LVCMOS33  none             8 mA fast
   sdram_dq[22]      inout  C17           1     PT96B   LVCMOS33  none             8 mA fast
   sdram_dq[23]      inout  D17           1     PT98A   LVCMOS33  none             8 mA fast
   sdram_dq[24]      inout  C18           1     PT101A  LVCMOS33  none             8 mA fast
   sdram_dq[25]      inout  D18           1     PT101B  LVCMOS33  none             8 mA fast
   sdram_dq[26]      inout  E19           1     PT103A  LVCMOS33  none             8 mA fast
   sdram_dq[27]      inout  D19           1     PT103B  LVCMOS33  none             8 mA fast
   sdram_dq[28]      inout  C19           1     PT105A  LVCMOS33  none             8 mA fast
   sdram_dq[29]      inout  B19           1     PT105B  LVCMOS33  none             8 mA fast
   sdram_dq[30]      inout  A18           1     PT107A  LVCMOS33  none             8 mA fast
   sdram_dq[31]      inout  A19           1     PT107B  LVCMOS33  none             8 mA fast
   reboot_n          out    A21           1     PT110A  LVCMOS33  none             4 mA slow open drain
   flash_cs_n        out    AA2           8     PB15A   LVCMOS33  none             8 mA slow             HOLDN/DI/BUSY/CSSPIN/CEN
   flash_mosi        out    AE2           8     PB11B   LVCMOS33  none             8 mA slow             D0/MOSI/IO0
   flash_miso        in     AD2           8     PB11A   LVCMOS33  none                                   D1/MISO/IO1
   ================  =====  ====  ======  ====  ======  ========  ===============  ====================  ========================

.. end generated pin table
