======================================================================
Slice radix trial
======================================================================

Run ``slice-radix`` placed the slice at each allowed first-select radix,
at commit b22a4dd, with ``make slice-report`` and ``make
SELECT1_RADIX=16 slice-report`` (and 32). Each radix was built from a
copy of the package with that value, so the committed RTL was not edited.
Clocks are ideal at this stage, and timing is at SS with 5% derates and
the setup uncertainty.

The placed counts are the cells of the detailed-placed DEF without taps,
port buffers and scan-enable buffers included.

===== ============ =========== ========== ============ =============== ========= ===========
R     synth cells  registers   die edge   placed cells placed area     WNS       groute use
===== ============ =========== ========== ============ =============== ========= ===========
8     7,722        2,447       56.16 um   10,579       1,788 um2, 59%  +67.7 ps  33.5%
16    7,395        1,927       52.38 um   9,278        1,541 um2, 59%  +66.8 ps  35.6%
32    6,561        1,663       49.68 um   8,448        1,394 um2, 59%  +70.6 ps  37.9%
===== ============ =========== ========== ============ =============== ========= ===========

No radix comes near the planned 20,000 cells. The plan counted about
18,000 logic cells of 0.08 um2 beside the flops, but the first select
maps to about 5,000 wide AND-OR cells (OAI22, OR4, OR5), since each
crosspoint is one AND term of a one-hot select. R = 8 is nearest and was
committed. It also has the least global-route demand, because the
second select then takes most of the table bits in registered form
rather than as long one-hot select lines.

The planned size is therefore corrected in the specification to about
10,600 placed cells a slice. Nothing was padded or cut.

The global router's first pass at R = 8 was short of tracks on 79 gcell
edges, and its later passes left no overflow. The worst setup paths are
the P3 result registers to ``rc_data`` against the 750 ps that the top
takes outside the slice.
