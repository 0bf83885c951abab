Group count from the first synthesis
====================================

The first synthesis of both levels was run at each accepted group count to choose
``GROUPS``.
Generic counts come from Yosys ``synth -flatten`` and a generic gate map of the RTL
at commit ``f7b1edb``.
Mapped counts come from the flow's synthesis at SS (``make tile-synth`` and
``make top-synth``), with the tile as a black box at the top.

=======  ============  ===========  =============  ===========  ===========
GROUPS   Tile generic  Tile mapped  Top generic    Top mapped   All mapped
=======  ============  ===========  =============  ===========  ===========
768      7,734         5,334        18,324         --           --
1024     9,299         6,586        20,958         19,719       72,407
1280     10,854        7,265        23,677         --           --
=======  ============  ===========  =============  ===========  ===========

"All" counts eight tiles and the top.
The top's mapped count includes its eight tile instances.
The placed tile at 1,024 groups held 8,883 cells (``6_dplace``, taps and fill
excluded), 35% more than its synthesized netlist, from buffering and repair.

The statement of work expects about 176,000 cells, of which 20,000 a tile and 16,000
at the top.
The tile needs about a third of that estimate, because its logic is the 1,061-bit
intersection register and AND and four small trie stages, while its storage is in
the SRAMs.
No accepted group count comes near 176,000, and logic is not added to reach a size.
At 1,280 groups the design comes nearest, with about 110,000 generic cells and an
estimated 105,000 placed, against 95,000 and 92,000 at 1,024.

``GROUPS`` is therefore set to 1,280.
Each tile then has five bitmap SRAMs, so the block holds 80 SRAM macros instead of
the 72 of the 1,024-group plan, and the intersection hop carries 1,317 bits.
