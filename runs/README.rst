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

===== ========== ======== ================ ====== ====== ====== ======== ===== ========= ==================
Run   Commit     L        Stage reached    WNS    TNS    Hold   Overflow DRC   Area um2  Record
===== ========== ======== ================ ====== ====== ====== ======== ===== ========= ==================
001   f3f086f    2        global placement 0      0      n/a    0 (1)    n/a   8,771     ``001-first-placement.rst``
002   8b0a7e1    1        global placement -14.1  -18.1  n/a    n/a      n/a   8,816     ``002-lane-count.rst``
===== ========== ======== ================ ====== ====== ====== ======== ===== ========= ==================

(1) from a trial global route made for the congestion picture, not part of
the flow through placement.
