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

Group count at 1,024
====================

The size and the outline were reviewed after the first full pass, and ``GROUPS`` was
set to 1,024, the planned value.
At 1,280 each tile held a third bitmap level with one SRAM, the block held 80 SRAMs
against the 72 of the statement of work, and the 1,317-bit hop was where both
levels' routing failed.
At 1,024 a tile has four bitmap SRAMs in two levels, the block 72 SRAMs, and the hop
carries 1,061 bits.
Later changes that came with the new outline add to the tile: a copy of four
staging lanes beside the bank and trie levels 1 and 0, and read registers beside the
trie SRAMs and the bank.

Counts are standard cells, taps and fill left out.

=====================  ====================  ====================
Figure                 1,280 (D5, T6)        1,024 (D7, T8b)
=====================  ====================  ====================
Tile, synthesized      12,249                10,981
Tile, placed           17,527                14,069
Tile, routed           22,602                17,259
Top, placed            23,323                21,181
Top, after the tree    24,454                23,766
Block, placed          163,539               133,733
Block, routed          209,753               see below
SRAMs                  80                    72
=====================  ====================  ====================

The 1,280 column is D5's and T6's databases, counted the same way (the block's
routed count is the fourth-pass record's, with T6's routed top).
The 1,024 tile figures are D7's (commit ``3a8ea6a``), whose route stage does no
repair, so its routed count equals its count after the tree stage.
The top figures are from T8b's placement and tree stage on D7.
At 1,024 the block comes to about 134,000 placed cells against the statement of
work's 176,000, because a tile's logic is the hop's registers and gates, while its
storage is in the SRAMs.
The design is neither padded nor cut to move the count; the counts are reported as
built.
