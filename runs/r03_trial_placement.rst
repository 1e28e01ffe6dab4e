=====================================
r03 Trial placements and RTL timing
=====================================

The first placements of the full RTL were read unit by unit, with the worst
setup slack into each unit's registers at the slow corner, placement
parasitics and ideal clocks, before any timing repair. The first, at
``LANES`` = 8, showed a path of 3.9 ns in the segment finder's change search
(``change_found``, about 60 cells deep), -2,695 ps of slack. That search was
rewritten to keep the line's selection changes in a register and find the
first one with a prefix OR. The second placement (RTL as of commit c5e9f00,
``LANES`` = 8) gave the figures below.

.. list-table:: Worst setup slack into each unit before repair (ps)
   :header-rows: 1

   * - Unit
     - Slack
     - Fix that followed
   * - ``u_value_indexer``
     - -548
     - header loop with one adder, group-byte lookup in place of a multiplier, line registers swapped instead of copied
   * - ``u_output_packer``
     - -303
     - queue control from flops, one-hot pointers, registered head entry, output register behind its own clock gate
   * - ``u_segment_finder``
     - -185
     - change search on a register of changes
   * - ``u_level_decoder``
     - -167
     - byte window in parallel with the overrun check, flags in registers
   * - ``u_skip_engine``
     - -74
     - head descriptor in a register, skid in front of the operation stage
   * - ``u_unpack_array``
     - -52
     - smallest shift steps moved to the second stage
   * - ``u_axil_regs``
     - +48
     -
   * - ``u_row_mapper``
     - +24
     -
   * - ``u_funnel_shifter``
     - +14
     -

After those fixes the packer alone was measured again at +122 ps before
repair. The flow's placement stage now ends with setup repair (SLVT allowed
there only), which the later records use. Note that the same RTL moved by
up to 200 ps between placements, because synthesis and placement are not
repeatable to the picosecond across netlist changes elsewhere.
