Trial synthesis and the lane count
==================================

The first synthesis of the full RTL decided the tile's lane count and
corrected the planned sizes.
Synthesis ran at the SS corner with LVT, RVT and SLVT cells, registers kept
as written, and the instantiated clock gates kept.

=====================  ===========  ===========  ==============================
Level                  ``LANES``    Cells        Notes
=====================  ===========  ===========  ==============================
Tile                   2            15,743       4,372 registers, 2,602.9 um2,
                                                 SLVT 5.8%
Tile                   1            10,614       synthesis only, not built;
                                                 a tile that resolves only
                                                 pixel ``x`` of each pair
Top (own logic)        2            21,035       10,365 registers, tiles as
                                                 black boxes
=====================  ===========  ===========  ==============================

The plan estimated 25,000 cells a tile and 17,000 for the top's own logic.
Two lanes come nearest the tile estimate, so the lane count stays at 2.
The one-lane count is of the RTL as it then stood, which gave lane 0 pixel
``x`` of each pair and left pixel ``x + 1`` at 0 in ``pair_data``.
Such a tile does not keep the tile interface, so the lane count is fixed at
2, and the tile refuses to elaborate with any other ``LANES``.
The planned size is corrected to about 16,000 cells a tile and 21,000 for
the top, about 150,000 in all, before scan, clock trees and repair.
Both are well inside the specification's ceilings (50,000 and 34,000 cells).

The tile's synthesis estimate met 1.0 ns by 10 ps.
Its longest stages are the horizontal lerps (stage 9), where the column
fraction fans out to twelve 12 x 8 and 11 x 8 multipliers, and the vertical
lerp (stage 10).

About a quarter of the top's cells are inverters, because ASAP7's
flip-flops have only an inverted output while synthesis keeps each register's
polarity.
The first version of the pixel collector held separate skid registers
behind the pixel output and came to 28,757 cells.
Using the per-tile pair queues as the skid buffer behind ``pix_ready``, and
gating the queue entries and the pixel register, brought the top to about
20,000 cells with the same function.
