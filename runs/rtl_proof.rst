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

Constant bits taken out of the RTL
----------------------------------

The carry-save registers of ``affine_transform`` and ``line_binner`` now hold only the bits
that vary and can reach a result. Stage 2 puts the constant bits back as constants in the
adder operands (``adder_sum`` and ``adder_carry``), so the adder and its result are
unchanged. The registers are declared from bit 0, because the register-array hook names
the words of ``stage1_sum`` and ``stage1_carry`` from bit 0 whatever their declared range,
and ``line_binner`` follows the same form.

Before the change every bit of the last compressor level of both units was put to a Yosys
SAT proof (``sat -seq 1 -prove``, one run for 0 and one for 1) on the RTL, with the
coefficient registers and all inputs free. The table lists the bits that were proved
constant and the bits that are now registered. Every other bit was shown to take both
values.

.. list-table::
   :header-rows: 1

   * - Register
     - Always 1
     - Always 0
     - Registered
   * - ``affine_transform`` ``stage1_sum[axis]``
     - 33
     - none
     - 4 to 32
   * - ``affine_transform`` ``stage1_carry[axis]``
     - none
     - 0 to 3 and 33
     - 4 to 32
   * - ``line_binner`` ``cross_sum``
     - 23
     - none
     - 0 to 22
   * - ``line_binner`` ``cross_carry``
     - none
     - 0 to 3
     - 4 to 23

Sum bits 0 to 3 of ``affine_transform`` vary, but with the carry bits beside them at 0 they
generate no carry, and the result is taken from bits 12 to 33. In ``line_binner`` the same
bits are kept because the zero test of ``cross_value`` reads them.

The old and the new unit were then joined in one Yosys miter, with the old registers tied
to the new ones and to the constants of the table (the old sum bits 0 to 3 left free). A SAT
proof over one cycle showed ``point_word`` of ``affine_transform`` and ``cross_value`` of
both ``line_binner`` lanes equal for every register value. These registers feed nothing
else. Three control runs failed as they should: sum bit 33 of axis 0 tied to 0, carry bits
0 to 3 of axis 0 left free, and ``cross_sum`` bit 23 of lane 0 tied to 0. The proof scripts
were run from the build folder and are not part of the repository.

The checks ran on the netlist synthesized from the new RTL (``-D stage=1_synth``, output
folders ``rtl2`` and ``equiv2``):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 54 s
         pass outputs: 104 of 104 outputs proved equal to the RTL
         pass registers: 7406 of 7406 registers' next states proved equal to the RTL
   PASS  equiv        6 of 6 items passed, 15 s
         pass registers: 7380 of 7380 registers' next states proved equal to the synthesised netlist

The list of points is empty, and the pending row of the registers item was removed. The
table compares the run with flops named per word and the run after this change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flops named per word
     - Constant bits out of the RTL
   * - RTL registers in the proof
     - 7421
     - 7406
   * - Registers without a proof
     - 227
     - 0
   * - RTL registers without a partner
     - 11
     - 0
   * - Flops in the synthesized netlist
     - 7379
     - 7379
   * - Synthesized cells
     - 49,667
     - 49,729
   * - Cell area (um2)
     - 2,293,753
     - 2,295,048
   * - Time of the ``rtl`` check
     - 130 s
     - 54 s

Synthesis had already dropped the same bits, so the flops are the same. The cell count rose
by 62 and the cell area by 1,295 um2 (0.06%). Where in the units the difference lies was not
traced.

The function checks ran on the new RTL as well (lock, design, bench, mutants and coverage,
output folder ``function2``). Every one passed with the figures of the first clean run. A
separate run of lock, design and bench (``bench2``) passed too, the bench in 43 s.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 439 s
   figures: bench_cycles=7173 lines_percent=99.378 branches_percent=98.649
            mutants_percent=93.333 control_mutants_percent=95

Not checked
-----------

The checks ran on the synthesized netlist only. The new netlist was not placed or routed,
so its timing and the final layout's proof are open. The routed layout was built before
the hook and before the widths of the four registers changed, so its ``rtl`` check will
fail until the layout is rebuilt from this synthesis. The gate-level simulation was not
run on the new netlist. The hook maps every register array before ORFS's memory report, which therefore
no longer lists them. None of the arrays exceeds 512 bits.
