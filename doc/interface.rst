.. ===========================================================================
.. interface.rst
.. Ports, registers and stream formats of the slice
.. ===========================================================================

=========================================
Moonsnail-FRG slice interface
=========================================

1 Overview
==========

``frg_slice`` has a visibility input stream and a tile output stream on the
compute clock ``clk``, an APB3 register port on ``pclk``, and scan ports. The
numerics and the cycle schedule behind these ports are in the Moonsnail-FRG
slice specification. ``LANES`` (L) below is the synthesized lane count, which
the ID register reports.

2 Ports
=======

The ports are listed below. The port names are fixed, because the sign-off
limits match them by prefix.

========================== ===== ===== ======== ==========================================
Port                       Dir   Width Clock    Use
========================== ===== ===== ======== ==========================================
``clk``                    in    1              compute clock, 1.0 GHz
``rst_n``                  in    1     async    compute reset, active low
``pclk``                   in    1              APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                in    1     async    APB reset, active low
``s_axis_vis_tdata``       in    128   clk      header, or four channels of I and Q
``s_axis_vis_tuser``       in    1     clk      1 marks a baseline header beat
``s_axis_vis_tlast``       in    1     clk      last data beat of a baseline
``s_axis_vis_tvalid``      in    1     clk      handshake
``s_axis_vis_tready``      out   1     clk      handshake
``m_axis_tile_tdata``      out   128   clk      two accumulator words
``m_axis_tile_tlast``      out   1     clk      last beat of a drain
``m_axis_tile_tvalid``     out   1     clk      handshake
``m_axis_tile_tready``     in    1     clk      handshake
``apb_psel``               in    1     pclk     APB select
``apb_penable``            in    1     pclk     APB enable
``apb_pwrite``             in    1     pclk     APB direction
``apb_paddr``              in    12    pclk     byte address
``apb_pwdata``             in    32    pclk     write data
``apb_prdata``             out   32    pclk     read data
``apb_pready``             out   1     pclk     completion
``apb_pslverr``            out   1     pclk     error
``scan_en``                in    1              scan shift enable, 0 in function
``scan_in``                in    16    clk/pclk scan chain inputs
``scan_out``               out   16    clk/pclk scan chain outputs
========================== ===== ===== ======== ==========================================

Chains 0 to 14 are on ``clk`` and chain 15 on ``pclk``. In the RTL the scan
outputs are tied low and the chains are stitched after placement.

3 Visibility stream
===================

3.1 Beats
---------

A transfer takes place in a cycle in which ``s_axis_vis_tvalid`` and
``s_axis_vis_tready`` are both high. A header beat (``tuser`` = 1) carries
the baseline's u, v and w as 24-bit signed values in wavelengths at channel
0. The bit fields are listed below.

============= ======================================
Bits          Header beat
============= ======================================
23:0          u
47:24         v
71:48         w
127:72        ignored
============= ======================================

A data beat (``tuser`` = 0) carries four channels. Channel k of the beat
(k = 0 to 3) has I in bits 32k + 15 to 32k and Q in bits 32k + 31 to
32k + 16, both 16-bit signed. The first data beat after a header holds
channels 0 to 3, the next 4 to 7, and so on.

``tlast`` on a data beat marks the last beat of the baseline. ``tlast`` on a
header beat is ignored.

3.2 Framing
-----------

A header opens a baseline, and a header that arrives while a baseline is open
closes that one first. The data beat with ``tlast`` closes the baseline. A
baseline holds 4 to 4,096 channels (1 to 1,024 data beats).

Beats outside these rules are accepted and discarded, as listed below.

============================================= ==============================================================
Case                                          Outcome
============================================= ==============================================================
data beats after reset, before any header     discarded
data beats after ``tlast``, before a header   discarded
data beats after the 1,024th of a baseline    discarded until ``tlast`` or the next header; the baseline
                                              has ended in the lanes at channel 4,095
a header directly after a header              the first baseline is empty and grids nothing
============================================= ==============================================================

3.3 Readiness and rate
----------------------

``s_axis_vis_tready`` is low while ``rst_n`` is asserted, during the clear
that follows it or one requested in CTRL, and during a drain. Otherwise it
is high while the input FIFO of 2L + 2 beats has room. The slice takes one
visibility (channel) every 8/L cycles in steady state, so one data beat every
32/L cycles. A baseline boundary costs no time when the baseline is a
multiple of 32 channels long. Other lengths are gridded correctly and may
lose cycles at a boundary.

4 Tile stream
=============

A drain sends 1,024 beats. Beat n carries word k of tiles a and a + 1, with
the fields below.

==================== =====================================================
Quantity             Value
==================== =====================================================
group g              n / 512, rounded down
pair p               n modulo 2
word k               (n / 2, rounded down) modulo 256
tile a               4 g + 2 p
bits 63:0            tile a, word k
bits 127:64          tile a + 1, word k
``tlast``            1 on beat 1,023 only
==================== =====================================================

A word holds the accumulated I in bits 31:0 and Q in bits 63:32, both 32-bit
signed. Word k of a tile is cell (cu, cv) with k = 16 cv + cu. Tile f holds
facet f. After a drain or a clear every word of every tile is zero.

``m_axis_tile_tvalid`` is high only during a drain. The slice holds
``tdata`` and ``tlast`` stable while ``tvalid`` is high and ``tready`` low.

5 Registers
===========

5.1 Access
----------

The APB port follows APB3. Every access takes wait states while it crosses to
the ``clk`` domain and back, and completes with ``apb_pready`` high for one
cycle. ``apb_paddr[1:0]`` are ignored. An access ends with ``apb_pslverr``
high and changes nothing in the cases below.

- the address is not listed in section 5.2
- a write to a read-only register
- a write to the step ratio, a facet register, a counter or ENABLE while
  the pause is not in effect or the slice is not idle (status PAUSED and IDLE
  not both set)
- any access while the ``clk`` domain is in reset

A read that ends with an error returns zero in ``apb_prdata``, whether the
address is not mapped (for example word 12 to 15 of a facet) or the ``clk``
domain is in reset. Reads of the facet table and of ENABLE are always
allowed.

5.2 Map
-------

The registers are listed below. Offsets are bytes. Unused bits read as 0 and
are ignored on writes.

=============== ====== ====== ========================================================
Address         Name   Access Fields
=============== ====== ====== ========================================================
0x000           ID     RO     [7:0] L, [15:8] facets (8), [31:16] 0x4652
0x004           CTRL   RW     [0] PAUSE (reset 1), [1] DRAIN, [2] CLEAR
0x008           STATUS RO     [0] BUSY, [1] IDLE, [2] PAUSED, [31:8] BASELINES
0x00C           RATIO  RW     [23:0] channel step ratio, 2^-32 per channel (reset 0)
0x014           ENABLE RW     [7:0] bit f enables facet f (reset 0xFF, ``rst_n`` only)
0x100 + 64 f    M      RW     nine words, M[r][k] at + 4 (3 r + k), [23:0] signed
+ 4 (3 r + k)
0x124 + 64 f    ORIGIN RW     [11:0] ou, [23:12] ov, both signed cells (reset 0)
0x128 + 64 f    DROPS  RW     [15:0] visibilities dropped for facet f, write clears
0x12C + 64 f    SATS   RW     [15:0] saturating updates of tile f, write clears
=============== ====== ====== ========================================================

f runs from 0 to 7. RATIO, M, ORIGIN, DROPS and SATS are the facet table.
They and ENABLE follow the write rule of section 5.1. ENABLE is new in
release 2.2, and in release 2.1 the word at 0x014 is not mapped. CTRL.CLEAR
is new in release 3.2, and in release 3.1 bit 2 of CTRL is ignored.

5.3 Control and status
----------------------

The fields of CTRL and STATUS are described below.

================ ==================================================================
Field            Meaning
================ ==================================================================
CTRL.PAUSE       1 stops new baselines from starting in the lanes. Resets to 1, so
                 software must write the table and then clear it.
CTRL.DRAIN       Write 1 to request a drain. Reads 1 while a drain is pending or
                 running. Writing 0 has no effect.
CTRL.CLEAR       Write 1 to clear every tile (section 6.4). Taken only while
                 STATUS.PAUSED and STATUS.IDLE are both 1, and otherwise ignored
                 without an error. Always reads 0. Writing 0 has no effect.
STATUS.BUSY      a clear or a drain is pending or running
STATUS.IDLE      no baseline is open in the lanes, nothing is in flight in the
                 lanes, tiles or geometry unit, and no clear or drain is pending or
                 running
STATUS.PAUSED    CTRL.PAUSE is 1 and no baseline is open in the lanes
STATUS.BASELINES baselines started in the lanes since ``rst_n``, modulo 2^24
================ ==================================================================

The counters saturate at 65,535. A write of any value clears a counter.

CTRL is not under the write rule of section 5.1, so a CTRL write ends with
``apb_pslverr`` only while the ``clk`` domain is in reset, whatever CLEAR
holds. A write whose CLEAR is not taken still sets PAUSE and requests a
drain as its other fields say.

5.4 Facet enable
----------------

While bit f of ENABLE is 0, no update reaches tile f, so its words keep their
values. DROPS and SATS of facet f do not count, and they keep their values,
can be read and are cleared by a write under the rule of section 5.1. The
lanes still visit the facet, its phasors and coordinates still advance and
are re-seeded, and the rate of section 3.3 is unchanged. In functional
operation tile f takes no clock while its bit is 0, except in reset, during
the clear and during a drain.

The clear after ``rst_n``, a clear requested in CTRL and every drain act on
all eight tiles whatever ENABLE holds, because the SRAM has no reset and a
drain always sends 1,024 beats.

6 Operation
===========

6.1 Start-up
------------

After both resets the slice clears its tiles for 256 cycles. Software then
writes RATIO and each facet's M and ORIGIN, writes ENABLE if facets are to be
left out, and clears CTRL.PAUSE. The visibility stream may start at any time.
Data beats before the first header are discarded, and baselines wait in the
FIFO while the pause is set.

6.2 Pause and table changes
---------------------------

To change the table or ENABLE, software sets CTRL.PAUSE, waits for
STATUS.PAUSED and STATUS.IDLE, writes the new values, and clears CTRL.PAUSE.
The pause takes effect at the next baseline boundary. Every baseline is
gridded with the table and ENABLE in force when it started in the lanes,
including a baseline whose header had arrived before the pause, and no update
in flight sees a change. Beats that arrive while the pause is in effect wait
in the FIFO and start no work, so STATUS.IDLE stays 1 and the writes succeed.

6.3 Drain
---------

To read the tiles, software writes CTRL.DRAIN. The drain starts at the next
baseline boundary, once the lanes and tiles are empty, and sends 1,024 beats.
The visibility input is not ready during the drain. A new baseline then
starts unless the pause is set.

6.4 Clearing the tiles
----------------------

To zero the tiles without a drain or a reset, software sets CTRL.PAUSE,
waits for STATUS.PAUSED and STATUS.IDLE, and writes CTRL with CLEAR set. The
slice then runs the 256-cycle clear of section 6.1 on all eight tiles. It
starts two ``clk`` cycles after the cycle in which the ``clk`` domain takes
the write. The facet table, RATIO, ENABLE, DROPS, SATS and STATUS.BASELINES
keep their values.

While the clear runs, STATUS.BUSY is 1 and STATUS.IDLE is 0, so a write
under the rule of section 5.1 ends with ``apb_pslverr``.
``s_axis_vis_tready`` is low from one cycle after the clear starts until one
cycle after it ends, and no baseline starts, even where the write that
requested the clear also cleared PAUSE. A write with CLEAR and DRAIN both set
clears first and then drains, so the drain sends 1,024 beats of zero words.

The ``clk`` domain checks STATUS.PAUSED and STATUS.IDLE in the cycle in which
it takes the write. A CLEAR written at any other time is ignored, and the
PAUSE and DRAIN fields of the same write act as usual.

6.5 Resets
----------

``rst_n`` returns the facet table and STATUS.BASELINES to 0, CTRL.PAUSE to 1
and ENABLE to 0xFF, and starts the clear of section 6.1. ``presetn`` resets
only the APB port. The facet table and ENABLE keep their values through it,
so a baseline that is running grids the same facets to its end.

7 Concurrent requests
=====================

The outcome wherever two requests meet on one resource is listed below.

======================================== ======================================================
Requests                                 Outcome
======================================== ======================================================
drain request during a drain             no effect, one drain is sent
drain request during the post-reset      the drain waits for the clear to end
clear
drain request during a requested clear   the drain waits for the clear to end
drain request with a baseline open       the drain starts after that baseline ends
table write while running, or while a     ``apb_pslverr``, nothing changes
drain is requested or running
pause while a baseline is open           the baseline completes, the next one waits
pause cleared before it took effect      no effect on the open baseline
header arriving during table writes in   every write succeeds; the baseline waits for the
a pause                                  pause to be cleared
``rst_n`` during an APB access           ``apb_pslverr``, or the true result if the
                                         acknowledge had already crossed
``presetn`` during an APB access         the access is abandoned; a write may or may not
                                         take effect
APB access in the first cycle after      ``apb_pslverr`` while the ``pclk`` side still sees
``rst_n`` ends                           the reset, else served normally; a table or ENABLE
                                         write during the post-reset clear ends with
                                         ``apb_pslverr``
visibility beat in the first cycle after not accepted until the clear ends
``rst_n`` ends
re-seed and lane write to one facet in   the re-seed wins, by design
one cycle
two updates of one tile word in flight   the second takes the first's result by forwarding
ENABLE write while a baseline is running ``apb_pslverr``, ENABLE unchanged
ENABLE write while a drain is requested  ``apb_pslverr``, ENABLE unchanged
or running
drain of a disabled tile that holds data its words are sent and cleared like any other
                                         tile's, and the drain sends all 1,024 beats
ENABLE across ``rst_n``                  returns to 0xFF, which a read after the reset
                                         returns (access in the first cycle as above)
ENABLE across ``presetn``                unchanged; an access in the first cycle after
                                         ``presetn`` ends reads the value held before it
``presetn`` during an ENABLE write       the access is abandoned; the write may or may not
                                         take effect, so ENABLE then reads the old or the
                                         new value and never another
``presetn`` during a running baseline    the baseline grids the same facets to its end
with some facets disabled
last update of a facet in flight at a    the update lands in the tile, because the write is
pause, then that facet disabled          accepted only once the slice is idle
counter that saturated before its facet  stays at 65,535, can be read, and a write clears it
was disabled                             under the rule of section 5.1
CLEAR written while STATUS.PAUSED or     ignored without ``apb_pslverr``; PAUSE and DRAIN of
STATUS.IDLE is 0                         the same write act
CLEAR written during a clear or a drain  ignored, because the slice is not idle
CLEAR and DRAIN in one write, paused and the clear runs first, then the drain sends 1,024
idle                                     beats of zero words
CLEAR and PAUSE = 0 in one write, paused no baseline starts until the clear ends
and idle
table, RATIO, ENABLE or counter write    ``apb_pslverr``, nothing changes
during a requested clear
visibility beat during a requested clear not accepted from the second cycle of the clear to
                                         the cycle after its end, as section 6.4 gives
``rst_n`` during a requested clear       the clear after ``rst_n`` starts again from word 0,
                                         with the other effects of section 6.5
``presetn`` during a CTRL write with     the access is abandoned; the ``clk`` domain takes
CLEAR set                                the whole write or none of it, so the clear, PAUSE
                                         and DRAIN act together or not at all
======================================== ======================================================
