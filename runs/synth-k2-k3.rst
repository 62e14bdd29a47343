==========================================
Trial synthesis at STARTS_PER_BEAT 2 and 3
==========================================

The first synthesis of the full RTL sets ``STARTS_PER_BEAT`` (*K*): the
value whose cell count comes nearest 48,000. Both values were synthesized
from the same RTL with the flow's synthesis script at the SS corner, with
LVT, RVT and SLVT cells and registers kept as written.

.. table:: Cell counts

   ====  ======  ============  ===========  ==========
   *K*   Cells   Flip-flops    SLVT share   Macros
   ====  ======  ============  ===========  ==========
   2     47,873  13,579        3.4%         16
   3     50,607  13,714        2.9%         16
   ====  ======  ============  ===========  ==========

*K* = 2 lies 127 cells from the target and *K* = 3 lies 2,607 above it, so
*K* is 2. The shortest supported message is then 16 bytes with its
prefix (length 14). *K* = 4 was not synthesized: the striped store writes
at most four words per beat, which *K* = 4 can exceed, and its count would
lie further above the target than *K* = 3.

About 12,000 of the cells are inverters behind the flip-flops. The kit's
scan flip-flop has only an inverted output, and the flow maps every
register to a flip-flop with a scan twin, so each register output needs
one.

The synthesis estimate missed 909 ps by 52 ps at both values, on the
record outputs, which were ANDed with the output valid bit after the
output register. The timing after placement met (``place-k3``).

Later RTL changes moved the *K* = 2 count to 47,920, which the README
reports.
