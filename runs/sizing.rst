Sizing: lane count from the first synthesis
===========================================

The plan put about 31,000 placed cells on three lanes and let the first synthesis choose ``LANES`` between 2 and 4, whichever comes nearest. The full RTL was synthesized with ``make synth`` at each lane count (flat, slow corner, ABC's buffers removed, which is how the synthesized netlist is counted).

======== ================ ============== ======== ============ ============================== ============
lanes    standard cells   cell area um2  flops    clock gates  core at 53% (um)               arrangement
======== ================ ============== ======== ============ ============================== ============
2        47,901           763,030        7,807    106          2001.12 x 986.58               rows
3        70,633           1,122,774      11,419   159          2429.76 x 1202.04              rows
4        92,804           not kept       not kept not kept     about 2784 wide                rows
======== ================ ============== ======== ============ ============================== ============

A lane came out at about 22,700 cells, against some 8,000 in the plan, because of its settings copies (two back-end banks and the applied settings), the 8-word FIFO of 68-bit entries, the three 25 x 10 normalizer multipliers and an enable mux on every flop. The register file alone is about 5,500 cells at two lanes. Two lanes (47,901) are nearest to 31,000, so ``LANES`` is 2. Placement and repair then gave 60,867 cells, of which about 7,100 are tie cells that hold the unused reset pins of flops without a reset.

Design-review case R4 asked for the arrangement at every lane count. At the synthesized areas every count gets the rows arrangement, because the larger lanes widen the 53% core faster than the macros need. Three lanes need 3 x 596.48 + 2 x 80 = 1,949 um and get 2,430 um; four need 2,626 um and get about 2,784 um. The facing-pairs arrangement is still in ``flow/macros.py`` and was run once on a 75% outline, where macros, pins and grid were legal. It is not used by any build.

These runs were made on the RTL of commit 2d6af4a (two-lane build) and on the same RTL with ``LANES`` set at synthesis (three and four lanes). The four-lane area and flop count were not kept.
