Sizing
======

``SOURCE_REACH`` sets how many containers each operand of a tile can select,
and it moves the tile's size the most. The requirements allow 16 to 32 and
plan the tile at 26,000 instances. The first synthesis of each setting, at the
slow corner with the flow's carry map, gave:

.. list-table::
   :header-rows: 1

   * - ``SOURCE_REACH``
     - Cells after synthesis
     - Flip-flops
   * - 16
     - 12,546
     - 1,624
   * - 24
     - 15,089
     - 1,880
   * - 32
     - 17,346
     - 2,136

32 comes nearest to the plan, so it is the setting. Placed with taps and
repair buffers, the tile has 17,737 instances, so the planned 26,000 is high by
about a third. The design was neither padded nor cut to meet it, and the
planned size is to be corrected.

The top synthesizes to 31,977 cells against its planned 19,000: 8,671
flip-flops, 8,790 inverters behind the flip-flops (the ASAP7 flip-flops that
have a scan twin give only QN), nine clock gates, the eight tiles and the ten
SRAMs. Placed, it has 44,600 cells and 13,085 taps. The limit for the
synthesized netlist is 1.5 times the 38,000 cells of the top's limits file.
