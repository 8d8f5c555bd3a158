.. ===========================================================================
.. README.rst
.. Table of layout runs of the slice
.. ===========================================================================

=========================
Layout runs of the slice
=========================

Each run of the flow that decided something is listed below, with a record
of its own where one was written. WNS, TNS and hold are at SS in the
functional mode, in ps. Overflow is the global router's, DRC the detailed
router's violation count, and area the standard-cell area without the SRAMs.

===== ========== ======== ================ ====== ====== ====== ======== ===== ========= ==========================
Run   Commit     L        Stage reached    WNS    TNS    Hold   Overflow DRC   Area um2  Record
===== ========== ======== ================ ====== ====== ====== ======== ===== ========= ==========================
001   f3f086f    2        global placement 0      0      n/a    0 (1)    n/a   8,771     ``001-first-placement.rst``
002   8b0a7e1    1        global placement -14.1  -18.1  n/a    n/a      n/a   8,816     ``002-lane-count.rst``
003   a123470    1        GDS              +34.4  0      +7.8   0        0     9,389     ``003-first-route.rst``
004   56c1fce    1        sign-off, fail   +41.6  0      +5.3   0        0     9,390     ``004-first-signoff.rst``
005   953e138    1        sign-off, fail   +41.6  0      +6.9   0        0     9,390     ``005-ir-drop.rst``
006   7982116    1        sign-off, PASS   +45.3  0      +8.2   0        0     9,385     ``006-signoff-pass.rst``
007   4236042    1        sign-off, PASS   +47.5  0      +8.1   0        0     9,017     ``007-closure.rst``
008   976337b    1        release, PASS    +47.5  0      +8.1   0        0     9,017     ``008-release.rst``
009a  9214716    2        sign-off, fail   +45.2  0      +6.8   0        0     9,600     ``009-two-lane.rst``
009   4c3963e    2        sign-off, PASS   +47.5  0      +7.6   0        0     9,625     ``009-two-lane.rst``
010   835ce46    2        sign-off, PASS   +65.4  0      +8.8   0        0     9,598     ``010-equivalence.rst``
011   38d796c    2        release, PASS    +65.4  0      +8.8   0        0     9,598     ``011-release.rst``
012a  (trial)    2        GDS              n/a    n/a    n/a    n/a      n/a   n/a       ``012-area-recovery.rst``
012b  (trial)    2        GDS, 3 versions  n/a    n/a    n/a    n/a      n/a   n/a       ``012-area-recovery.rst``
012c  28bbf60    2        sign-off, fail   n/a    n/a    n/a    n/a      0     n/a       ``012-area-recovery.rst``
012   d3bfcc4    2        sign-off, PASS   +57.5  0      +8.8   0        0     8,875     ``012-area-recovery.rst``
013   308198f    2        release, PASS    +57.5  0      +8.8   0        0     8,875     ``013-release.rst``
014a  (trial)    2        ECO, GDS         n/a    n/a    n/a    0        0     n/a       ``014-facet-enable-eco.rst``
014b  (trial)    2        ECO, GDS         n/a    n/a    n/a    0        0     n/a       ``014-facet-enable-eco.rst``
014c  e67622d    2        ECO sign-off,    +57.5  0      +8.5   0        0     8,883     ``014-facet-enable-eco.rst``
                          PASS
014   75ac957    2        ECO sign-off,    +57.4  0      +8.8   0        0     8,883     ``014-facet-enable-eco.rst``
                          PASS
015   6ea1aa1    2        release, PASS    +57.4  0      +8.8   0        0     8,883     ``015-release.rst``
016   0373a37    2        GDS (2)          +43.6  0      +8.6   0        0     n/a       ``017-power-recovery.rst``
017a  (trial)    2        GDS (2)          +47.6  0      +8.0   0        0     n/a       ``017-power-recovery.rst``
017b  (trial)    2        GDS (2)          +43.7  0      +6.9   0        0     n/a       ``017-power-recovery.rst``
017c  (trial)    2        GDS (2)          +45.6  0      +8.2   0        0     n/a       ``017-power-recovery.rst``
017d  (trial)    2        GDS (2)          +53.3  0      +8.3   0        0     n/a       ``017-power-recovery.rst``
017e  (trial)    2        GDS (2)          +50.7  0      +8.0   0        0     n/a       ``017-power-recovery.rst``
017f  (trial)    2        global route     n/a    n/a    n/a    1 edge   n/a   n/a       ``017-power-recovery.rst``
017g  (trial)    2        global route     n/a    n/a    n/a    1 edge   n/a   n/a       ``017-power-recovery.rst``
017h  (trial)    2        ECO, failed      +24.8  0      +5.2   0        0     n/a       ``017-power-recovery.rst``
017i  (trial)    2        GDS (2)          +24.8  0      +6.1   0        0     n/a       ``017-power-recovery.rst``
017j  (trial)    2        GDS (2)          +53.0  0      +6.1   0        0     n/a       ``017-power-recovery.rst``
018   d93cbfb    2        sign-off, PASS   +30.8  0      +6.9   0        0     8,543     ``017-power-recovery.rst``
019   79ba80d    2        release, PASS    +30.8  0      +6.9   0        0     8,543     ``019-release.rst``
020a  (trial)    2        GDS (2)          +23.3  0      +6.5   0        0     n/a       ``020-spare-cells.rst``
020b  (trial)    2        GDS (2)          +47.7  0      +6.1   0        0     n/a       ``020-spare-cells.rst``
020c  (trial)    2        GDS (2)          +59.6  0      +6.1   0        0     n/a       ``020-spare-cells.rst``
020d  (trial)    2        GDS (2)          +65.2  0      +6.1   0        0     n/a       ``020-spare-cells.rst``
021   8eda611    2        sign-off, FAIL   +70.4  0      +5.0   0        0     8,702     ``020-spare-cells.rst``
022a  (trial)    2        GDS (2)          +62.3  0      +6.1   0        0     n/a       ``020-spare-cells.rst``
022   3ba47a1    2        sign-off, PASS   +70.1  0      +4.4   0        0     8,686     ``020-spare-cells.rst``
023   6509cbf    2        release, PASS    +70.1  0      +4.4   0        0     8,686     ``023-release.rst``
024a  (trial)    2        fix, failed (3)  n/a    n/a    n/a    n/a      short 8,686     ``024-clear-fix.rst``
024   61654e8    2        fix sign-off,    +70.1  0      +4.4   n/a      0     8,686     ``024-clear-fix.rst``
                          PASS
025   1ebb2b1    2        release, PASS    +70.1  0      +4.4   n/a      0     8,686     ``025-release.rst``
                          (4)
026   (estimate) 2        drop check only  n/a    n/a    n/a    n/a      n/a   8,686     ``026-drop-estimate.rst``
027a  (trial)    2 ram32  GDS (2)          +65.0  0      +6.8   0        0     n/a       ``027-ram32-layout.rst``
027b  (trial)    2 ram32  GDS (2)          +65.2  0      +6.4   0        0     n/a       ``027-ram32-layout.rst``
027c  (trial)    2 ram32  GDS (2)          n/a    0      n/a    0        0     n/a       ``027-ram32-layout.rst``
027d  (trial)    2 ram32  GDS (2)          n/a    0      n/a    0        0     n/a       ``027-ram32-layout.rst``
027e  (trial)    2 ram32  GDS (2)          +58.2  0      +6.1   0        0     n/a       ``027-ram32-layout.rst``
027f  (trial)    2 ram64  sign-off, FAIL   +70.8  0      +5.1   0        0     n/a       ``027-ram32-layout.rst``
027g  (trial)    2 ram64  GDS (2)          +64.6  0      +6.1   0        0     n/a       ``027-ram32-layout.rst``
027h  (trial)    2 ram64  GDS (2)          +60.2  0      +6.3   0        0     n/a       ``027-ram32-layout.rst``
027h  (trial)    2 ram32  GDS (2)          +58.3  0      +6.4   0        0     n/a       ``027-ram32-layout.rst``
027i  (trial)    2 ram32  GDS (2)          +59.6  0      +6.3   0        0     n/a       ``027-ram32-layout.rst``
028   27fd82a    2 ram64  sign-off, PASS   +66.5  0      +5.7   0        0     8,704     ``028-signoff.rst``
028   27fd82a    2 ram32  sign-off, PASS   +66.6  0      +5.3   0        0     8,770     ``028-signoff.rst``
029   7848e5b    2 ram64  release, PASS    +66.5  0      +5.7   0        0     8,704     ``029-release.rst``
029   7848e5b    2 ram32  release, PASS    +66.6  0      +5.3   0        0     8,770     ``029-release.rst``
030   337ae1b    2 ram64  sign-off, PASS   +69.6  0      +2.9   0        0     8,743     ``030-reset-handshakes.rst``
030   337ae1b    2 ram32  sign-off, FAIL   +54.9  0      +4.7   0        0     8,815     ``030-reset-handshakes.rst``
030a  (trial)    2 ram32  power only (5)   n/a    n/a    n/a    n/a      n/a   n/a       ``030-reset-handshakes.rst``
031a  (trial)    2 ram32  GDS (2)          +46.1  0      +6.4   0        0     n/a       ``030-reset-handshakes.rst``
031b  (trial)    2 ram32  GDS (2)          +64.4  0      +6.2   0        0     n/a       ``030-reset-handshakes.rst``
031c  (trial)    2 ram32  GDS (2)          +55.0  0      +6.1   0        0     n/a       ``030-reset-handshakes.rst``
031d  (trial)    2 ram32  GDS (2)          +46.2  0      +6.6   0        0     n/a       ``030-reset-handshakes.rst``
031   2de0a13    2 ram64  sign-off, PASS   +69.6  0      +2.9   0        0     8,743     ``030-reset-handshakes.rst``
031   2de0a13    2 ram32  sign-off, PASS   +44.9  0      +3.7   0        0     8,789     ``030-reset-handshakes.rst``
===== ========== ======== ================ ====== ====== ====== ======== ===== ========= ==========================

(1) from a trial global route made for the congestion picture, not part of
the flow through placement. (2) timing of the stage's own extraction, not
the sign-off command's. (3) a short found by the fix stage's rule check
over its pins; the count was not kept. (4) both configurations; one own
step, ``clear-test``, failed on its recipe and passed on commit 319524d.
(5) release 4.0's ram32 layout rebuilt from commit 7848e5b's sources for
its power by part, with the bench and power checks alone.

Hold is the worst over both modes at SS and FF. From run 003 on, WNS and
hold are those of extracted parasitics, from run 004 on the sign-off
command's. The DRC column of run 006 gave the router's count as 0, but its
report listed 66 spacing violations between the M8 supply straps of that
layout (run 007's record). Run 007 has none. Run 009a is the first whole
run of the two-lane grade, which failed the drop check (VSS 3.57%). Run 009
signed off, but its placed netlist could not be proven equal to the RTL
(run 010's record). Runs 012a and 012b were laid out only to compare
versions of the tiles, and only their utilization and hold buffers were
read. Run 012c failed the register-transfer check, whose figures it did not
keep (run 012's record). Runs 014a to 014c are trials of the facet enable ECO on
release 2.1's routed database, and run 014 is its layout. Their area is that
of the routed cells; the trials' timing was read from the stage's own
extraction only (run 014's record). Trials 020a to 020d and 022a were read
from the ECO stage's own extraction, and run 021 passed the sign-off
command but failed the hold-buffer limit of the own scripts (run 020's
record). Trial 024a and
run 024 are the tile clear of release 3.2, a fix in the metal layers on
run 022's routed database: the area is that of release 3.1's cells, which
the fix does not change, and the fix routes only its branches, so the
global router's overflow does not apply (run 024's record). Run 030's ram32
build failed a scan port without its buffer and the logic power goal, and
trials 031a to 031d set its clock tree from the ECO stage's own extraction
and the power check (runs 030 and 031's record).
