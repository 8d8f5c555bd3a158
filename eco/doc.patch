diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-24 14:43:34.925365996 +0000
+++ b/doc/interface.rst	2026-12-24 14:43:34.930767782 +0000
@@ -104,12 +104,12 @@
 ----------------------
 
 ``s_axis_vis_tready`` is low while ``rst_n`` is asserted, during the clear
-that follows it, and during a drain. Otherwise it is high while the input
-FIFO of 2L + 2 beats has room. The slice takes one visibility (channel)
-every 8/L cycles in steady state, so one data beat every 32/L cycles. A
-baseline boundary costs no time when the baseline is a multiple of 32
-channels long. Other lengths are gridded correctly and may lose cycles at a
-boundary.
+that follows it or one requested in CTRL, and during a drain. Otherwise it
+is high while the input FIFO of 2L + 2 beats has room. The slice takes one
+visibility (channel) every 8/L cycles in steady state, so one data beat every
+32/L cycles. A baseline boundary costs no time when the baseline is a
+multiple of 32 channels long. Other lengths are gridded correctly and may
+lose cycles at a boundary.
 
 4 Tile stream
 =============
@@ -131,7 +131,7 @@
 
 A word holds the accumulated I in bits 31:0 and Q in bits 63:32, both 32-bit
 signed. Word k of a tile is cell (cu, cv) with k = 16 cv + cu. Tile f holds
-facet f. After a drain every word of every tile is zero.
+facet f. After a drain or a clear every word of every tile is zero.
 
 ``m_axis_tile_tvalid`` is high only during a drain. The slice holds
 ``tdata`` and ``tlast`` stable while ``tvalid`` is high and ``tready`` low.
@@ -169,7 +169,7 @@
 Address         Name   Access Fields
 =============== ====== ====== ========================================================
 0x000           ID     RO     [7:0] L, [15:8] facets (8), [31:16] 0x4652
-0x004           CTRL   RW     [0] PAUSE (reset 1), [1] DRAIN
+0x004           CTRL   RW     [0] PAUSE (reset 1), [1] DRAIN, [2] CLEAR
 0x008           STATUS RO     [0] BUSY, [1] IDLE, [2] PAUSED, [31:8] BASELINES
 0x00C           RATIO  RW     [23:0] channel step ratio, 2^-32 per channel (reset 0)
 0x014           ENABLE RW     [7:0] bit f enables facet f (reset 0xFF, ``rst_n`` only)
@@ -182,7 +182,8 @@
 
 f runs from 0 to 7. RATIO, M, ORIGIN, DROPS and SATS are the facet table.
 They and ENABLE follow the write rule of section 5.1. ENABLE is new in
-release 2.2, and in release 2.1 the word at 0x014 is not mapped.
+release 2.2, and in release 2.1 the word at 0x014 is not mapped. CTRL.CLEAR
+is new in release 3.2, and in release 3.1 bit 2 of CTRL is ignored.
 
 5.3 Control and status
 ----------------------
@@ -196,6 +197,9 @@
                  software must write the table and then clear it.
 CTRL.DRAIN       Write 1 to request a drain. Reads 1 while a drain is pending or
                  running. Writing 0 has no effect.
+CTRL.CLEAR       Write 1 to clear every tile (section 6.4). Taken only while
+                 STATUS.PAUSED and STATUS.IDLE are both 1, and otherwise ignored
+                 without an error. Always reads 0. Writing 0 has no effect.
 STATUS.BUSY      a clear or a drain is pending or running
 STATUS.IDLE      no baseline is open in the lanes, nothing is in flight in the
                  lanes, tiles or geometry unit, and no clear or drain is pending or
@@ -206,6 +210,11 @@
 
 The counters saturate at 65,535. A write of any value clears a counter.
 
+CTRL is not under the write rule of section 5.1, so a CTRL write ends with
+``apb_pslverr`` only while the ``clk`` domain is in reset, whatever CLEAR
+holds. A write whose CLEAR is not taken still sets PAUSE and requests a
+drain as its other fields say.
+
 5.4 Facet enable
 ----------------
 
@@ -217,9 +226,9 @@
 operation tile f takes no clock while its bit is 0, except in reset, during
 the clear and during a drain.
 
-The clear after ``rst_n`` and every drain act on all eight tiles whatever
-ENABLE holds, because the SRAM has no reset and a drain always sends 1,024
-beats.
+The clear after ``rst_n``, a clear requested in CTRL and every drain act on
+all eight tiles whatever ENABLE holds, because the SRAM has no reset and a
+drain always sends 1,024 beats.
 
 6 Operation
 ===========
@@ -252,7 +261,28 @@
 The visibility input is not ready during the drain. A new baseline then
 starts unless the pause is set.
 
-6.4 Resets
+6.4 Clearing the tiles
+----------------------
+
+To zero the tiles without a drain or a reset, software sets CTRL.PAUSE,
+waits for STATUS.PAUSED and STATUS.IDLE, and writes CTRL with CLEAR set. The
+slice then runs the 256-cycle clear of section 6.1 on all eight tiles. It
+starts two ``clk`` cycles after the cycle in which the ``clk`` domain takes
+the write. The facet table, RATIO, ENABLE, DROPS, SATS and STATUS.BASELINES
+keep their values.
+
+While the clear runs, STATUS.BUSY is 1 and STATUS.IDLE is 0, so a write
+under the rule of section 5.1 ends with ``apb_pslverr``.
+``s_axis_vis_tready`` is low from one cycle after the clear starts until one
+cycle after it ends, and no baseline starts, even where the write that
+requested the clear also cleared PAUSE. A write with CLEAR and DRAIN both set
+clears first and then drains, so the drain sends 1,024 beats of zero words.
+
+The ``clk`` domain checks STATUS.PAUSED and STATUS.IDLE in the cycle in which
+it takes the write. A CLEAR written at any other time is ignored, and the
+PAUSE and DRAIN fields of the same write act as usual.
+
+6.5 Resets
 ----------
 
 ``rst_n`` returns the facet table and STATUS.BASELINES to 0, CTRL.PAUSE to 1
@@ -271,6 +301,7 @@
 drain request during a drain             no effect, one drain is sent
 drain request during the post-reset      the drain waits for the clear to end
 clear
+drain request during a requested clear   the drain waits for the clear to end
 drain request with a baseline open       the drain starts after that baseline ends
 table write while running, or while a     ``apb_pslverr``, nothing changes
 drain is requested or running
@@ -309,4 +340,20 @@
 pause, then that facet disabled          accepted only once the slice is idle
 counter that saturated before its facet  stays at 65,535, can be read, and a write clears it
 was disabled                             under the rule of section 5.1
+CLEAR written while STATUS.PAUSED or     ignored without ``apb_pslverr``; PAUSE and DRAIN of
+STATUS.IDLE is 0                         the same write act
+CLEAR written during a clear or a drain  ignored, because the slice is not idle
+CLEAR and DRAIN in one write, paused and the clear runs first, then the drain sends 1,024
+idle                                     beats of zero words
+CLEAR and PAUSE = 0 in one write, paused no baseline starts until the clear ends
+and idle
+table, RATIO, ENABLE or counter write    ``apb_pslverr``, nothing changes
+during a requested clear
+visibility beat during a requested clear not accepted from the second cycle of the clear to
+                                         the cycle after its end, as section 6.4 gives
+``rst_n`` during a requested clear       the clear after ``rst_n`` starts again from word 0,
+                                         with the other effects of section 6.5
+``presetn`` during a CTRL write with     the access is abandoned; the ``clk`` domain takes
+CLEAR set                                the whole write or none of it, so the clear, PAUSE
+                                         and DRAIN act together or not at all
 ======================================== ======================================================
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst	2026-12-24 14:43:34.925593264 +0000
+++ b/doc/spec.rst	2026-12-24 14:43:34.931163270 +0000
@@ -28,6 +28,12 @@
 layout changed by a functional ECO, so its pins, outline and rate are those
 of release 2.1. Release 2.1 does not have the register.
 
+Release 3.2 adds CLEAR, bit 2 of the control register (section 9.6), with
+which software zeroes every tile without a reset or a drain. It is release
+3.1's routed layout changed in the metal and via layers alone, with its spare
+cells, so its cells, pins, outline and rate are those of release 3.1.
+Release 3.1 ignores the bit.
+
 The port and register view, fully enough to verify from, is in the
 Moonsnail-FRG interface specification. This document gives the function, the
 numerics, the cycle schedule, the units and the physical plan.
@@ -503,7 +509,8 @@
 After ``rst_n`` the control unit writes zero into every word of every tile
 in 256 cycles, because the SRAM has no reset. The clear counts as busy, the
 visibility input is not ready during it, and a drain request waits for it to
-end.
+end. Software can run the same clear while the slice is paused and idle by
+writing CTRL.CLEAR (section 9.6).
 
 The clear and every drain act on all eight tiles whatever ENABLE holds, and
 a drain always sends 1,024 beats. A disabled tile that holds data from before
@@ -553,7 +560,7 @@
 ---------
 
 A drain request waits for the end of the open baseline, for the lanes and
-tiles to empty and for the clear to end. The control unit then lowers
+tiles to empty and for a clear to end. The control unit then lowers
 ``s_axis_vis_tready``, starts the drain, and raises it again when the last
 beat has been accepted. No baseline starts while a drain is pending. A
 request made while a drain is pending or running has no effect.
@@ -578,6 +585,51 @@
 therefore gridded with the value in force when it started in the lanes, and
 no update in flight sees a change.
 
+9.6 Clear on request
+--------------------
+
+A CTRL write with CLEAR set starts the clear of section 8. Let T be the
+``clk`` cycle in which ``frg_facet_table`` serves the write. The request is
+taken only if the pause is in effect and the slice is idle in cycle T,
+which is the write rule of section 9.3. Otherwise the bit is dropped without
+an error, and the PAUSE and DRAIN fields of the write act as usual. The
+cycles of a clear that is taken are given below.
+
+================ ============================================================
+Cycle            Event
+================ ============================================================
+T                the write is served, PAUSE and DRAIN are written
+T + 1            the request register beside the drain request register is 1
+T + 2 + k        the clear writes zero into word k of every tile (k = 0 to
+                 255), with BUSY 1 and IDLE 0
+T + 3 to T + 258 ``s_axis_vis_tready`` is low
+T + 258          the clear has ended, BUSY falls unless a drain is pending
+================ ============================================================
+
+The control unit sets its clear flag (``clearing_q``) from the request in
+the flag's next state alone. The clear address (``clear_addr_q``) wraps to 0
+at the end of every clear and counts under the same condition as the flag,
+reset or a clear in progress, so that condition must not include the
+request. With the request in it the address would reach 1 by T + 2, and word
+0 of every tile would keep its old value.
+
+The visibility input's ready comes from a flop, so it follows the clear one
+cycle late, as it follows a drain, and a beat taken at T + 2 waits in the
+FIFO. The clear flag blocks the start of a baseline as a pending drain does.
+No baseline starts even where the same write cleared PAUSE, because the
+pause is still seen in T + 1. No other access is served before T + 2, since
+the crossing's handshake must complete first. A drain requested by the same
+write is pending from T + 2 and waits for the clear to end, so it sends
+1,024 beats of zero words.
+
+The clear writes only the tiles. The facet table, the step ratio, ENABLE,
+the counters and the baseline count keep their values, and the pause bit
+holds the value written. An ``rst_n`` during the clear drops the request and
+starts the clear after reset from word 0. A ``presetn`` during the CTRL write
+follows section 10.3: the ``clk`` side serves the whole held write or none of
+it, so the clear, the pause and the drain take effect together or not at
+all.
+
 10 Clocks, resets and crossings
 ===============================
 
