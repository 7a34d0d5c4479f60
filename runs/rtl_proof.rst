Register proof against the RTL
==============================

The ``rtl`` check of the first clean sign-off run (runs/signoff_first.rst) compared the
final netlist with the RTL register by register and failed on 192 of 7357 registers:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
         fail registers: 192 of 7357 registers' next states differ from the RTL:
              u_affine_transform.stage1_carry[0][10], ...
         note: 75 registers of the RTL have no partner: u_affine_transform.stage1_sum[1][33], ...
         note: 64 registers of the final netlist have no partner: u_affine_transform.assembly[0][32], ...

The list of points holds 29 bits of ``stage1_carry[0]`` that differ, and 163 registers
without a partner: 32 of ``assembly``, 128 of ``curve_points`` and three of ``line_binner``
(``push_delta_enable``, ``push_delta_parity``, ``update_valid``). The ``equiv`` check and the
gate-level simulation passed on the same netlist.

Trace of the two registers
--------------------------

The synthesized ``affine_transform`` module was simulated beside the RTL module with
iverilog for 4000 cycles of random points, loads and stalls, with the kit's cell models.
The outputs agreed in every cycle. Each of the 212 flops of ``stage1_sum``, ``stage1_carry``
and ``assembly`` in the netlist followed exactly one RTL register bit in every cycle:

.. code-block:: text

   netlist flop              D net      follows RTL register
   stage1_carry[0][3]        _00222_    stage1_carry[0][4]
   stage1_carry[0][37]                  stage1_carry[1][5]
   stage1_sum[0][38]                    stage1_sum[1][4]
   assembly[0][40]           _00060_    assembly[1][8]
   assembly[0][72]                      assembly[2][8]

The D net of ``assembly[0][40]`` is a mux2 that holds the flop or loads a bit of the point
word, as ``assembly[1][8]`` does in the RTL. The netlist is therefore right, and only the
names are wrong.

Causes
------

read_slang writes every unpacked register array as a Yosys memory. The memory pass of the
stock synthesis narrows a memory by its constant bits and merges its words before it maps
them to flops, so the two words of ``stage1_carry`` became one 66-bit word named
``stage1_carry[0]``, one bit off after bit 0 (always zero) was dropped. The proof paired
``stage1_carry[0][3]`` with the RTL bit of the same name, which is why 29 bits differ. The
same naming covers ``assembly`` and 26 arrays of ``line_binner``, ``tile_append``,
``link_table``, ``list_reader``, ``segment_input`` and ``flattener_lane``, which passed
because the check could match their flops by function.

A second cause stays after the names are fixed. Synthesis replaced RTL registers whose next
state is a constant by that constant: ``stage1_sum[0][33]`` and ``stage1_sum[1][33]`` (always
1 once loaded, 3998 of 3998 cycles in the simulation), and ``line_binner``'s ``cross_sum[23]``,
which was not simulated. It also removed ``stage1_sum[*][0..3]``, which cannot reach a result
because the carry bits at the same positions are always zero. These RTL registers have no partner, so the proof leaves them
free, and every register fed through them (``assembly``, ``curve_points`` and the three
``line_binner`` registers) cannot be proved. Before the first load these registers hold X
in the RTL, and every later value is the constant, so this is not a design difference.

Fix and result
--------------

flow/synth_registers.tcl runs as ``SYNTH_CANONICALIZE_TCL``. It maps each register array to
flops word by word before the memory pass and gives each word's wire the array's name and
index. Every unit is covered, and no RTL changed. The same number of flops came out (7379),
the cell count rose from 49,461 to 49,667 and the cell area by 4,787 um2 (0.2%), 3,632 um2
of it in ``affine_transform``.

The checks ran on the new synthesized netlist (``-D stage=1_synth``):

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 130 s
         fail registers: 227 of 7421 registers' next states differ from the RTL:
              u_affine_transform.assembly[0][0], ... and 222 more
         note: 11 registers of the RTL have no partner: u_affine_transform.stage1_sum[1][33], ...
         note: every difference comes through those registers

``equiv`` passed on the same netlist (6 of 6 items, 18 s), and lock, design and bench
passed (bench 15 of 15 items, 7,173 cycles). The table compares the two
``rtl`` runs.

.. list-table::
   :header-rows: 1

   * - Points
     - First clean run
     - Flops named per word
   * - Registers that differ (``stage1_carry``)
     - 29
     - 0
   * - Registers without a proof (``assembly``, ``curve_points``, ``line_binner``)
     - 163
     - 227
   * - RTL registers without a partner
     - 75
     - 11
   * - Netlist registers without a partner
     - 64
     - 0

The 227 points are the 96 bits of ``assembly``, the 128 of ``curve_points`` and the three
``line_binner`` registers, now paired by name. A copy of the configuration in the build
folder listed the 11 RTL registers under ``[[retimed]]``. With it, the registers item
passed, and the 227 points rested on 20,000 random cycles instead of a proof. The copy was
not committed. The entry belongs in the sign-off configuration, with the reason above,
unless the constant bits are taken out of the RTL registers.

Not checked
-----------

The checks ran on the synthesized netlist only. The new netlist was not placed or routed,
so its timing and the final layout's proof are open. The hook maps every register array
before ORFS's memory report, which therefore no longer lists them. None of the arrays
exceeds 512 bits.
