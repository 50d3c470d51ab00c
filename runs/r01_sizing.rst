R01: FIR size at the first synthesis
====================================

The first synthesis of the full design (RTL of commit 6fbf695) was made at
the planned 48 taps, then repeated at 54 and 60 taps with only the
FIR_TAPS default changed. All three are flat synthesis at ss_100C_1v60
against the functional constraints, before scan and placement. Counts
include the nine macros; buffers and ties are about 220 of them.

.. list-table::
   :header-rows: 1

   * - FIR_TAPS
     - Cells
     - Registers
     - Area (um2, macros included)
     - Pre-repair WNS (ns)
   * - 48
     - 31,257
     - 5,071
     - 2,624,134
     - -2.45
   * - 54
     - 33,053
     - 5,383
     - 2,644,746
     - -2.59
   * - 60
     - 35,840
     - 5,667
     - 2,671,997
     - -2.73

60 taps comes nearest the planned 38,000 cells and still falls about 6%
short, so FIR_TAPS is set to 60 and the planned size in the specification
is corrected to the measured count. The pre-repair slack is the
synthesizer's figure with ideal wires and no sizing; the estimate that
includes its layout model met the clock in every case.

The replica's 16x10 products and the error fan-out to the tap adders are
the worst paths at every size.
