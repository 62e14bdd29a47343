=======================================
Spare cells in the 1.2 GHz base: build
=======================================

The 17 spare groups of the design specification (``Spare cells``) were
added to release 1.3's flow after global placement (commit ``65b406f``),
and the base was built to global route and compared stage by stage with
release 1.3 built again from its own commit (``5300bea``) in a separate
build folder, with the same thread count. Nothing else in the flow
changed. The spares were legalized with the other cells and then held,
so the 629 spare cells moved at most a few sites from their laid-out
blocks (largest group extent 5.9 by 1.9 um).

.. table:: Release 1.3 against the base with spares (flow reports, SS)

   ====================================  ================  ================
   Stage figure                          Release 1.3       With spares
   ====================================  ================  ================
   Tree built, before repair: setup      -176.4 ps         -164.8 ps
   Endpoints within 40 ps (classes)      718 (19)          650 (20)
   After tree repair: setup / hold       +61.4 / +14.4 ps  +3.5 / +14.8 ps
   Global route, before repair           +16.8 ps          -32.7 ps
   Global route, after repair            +16.8 / +15.0 ps  +48.6 / +15.2 ps
   Hold buffers, tree and global route   2,765             1,633
   West end density                      20.1%             20.4%
   Strip above bank 0                    44.1%             44.1%
   Strip above bank 1                    42.1%             42.5%
   Strip above banks 2 and 3             24.1%, 23.2%      24.6%, 23.5%
   East end                              38.5%             38.7%
   ====================================  ================  ================

The strip above bank 0, the densest region, holds no spare and its
density did not move. Every other region gained 0.2 to 0.5 points, the
groups' 4.3 um2 each. The base needed fewer hold buffers (1,633 against
2,765): the tree repair settled at a smaller setup margin, which the
global route repair then raised to +48.6 ps, and the hold repair, which
keeps 40 ps of setup slack, found fewer paths to pad. Setup at global
route was 32 ps better than release 1.3's, so the base went on to
detailed routing unchanged.

Routed, filled and judged by ``signoff run signoff/mdp_parser_1200.toml
--only slack,electrical,structure`` (run ``base1``), the base read +70.8 ps
of setup at ``func`` SS and +8.5 ps of hold at FF, and the structure check
passed with the unused spares and no entry for them.

Not done: the stage endpoint lists hold only paths within 40 ps, so at
global route the base lists none and release 1.3 lists nine (the merge
word, a resolver path into ``in_word``, the aligner's arrival flags and a
head buffer word, +16.8 to +32.9 ps).
