Run 10: pair sums named alike in the RTL and the netlist
=========================================================

The whole sign-off of run 07 passed the rtl check only with a ``[[retimed]]``
entry for ``u_hidden.pair_sum*`` and ``u_output.pair_sum*``, and its note
read::

   note: not a full proof: 270 of 17822 compare points rest on 20000 random cycles

No step retimes these registers. The check's ``points.txt`` showed the cause.
The pair sums were declared with two unpacked dimensions
(``pair_sum [N_HIDDEN][5]`` of 13-bit words), which synthesis names
``pair_sum[j][p][bit]`` and the check's RTL reader ``pair_sum[j][bit]``::

   455 only in the RTL: u_hidden.pair_sum[][]
   455 only in the final netlist: u_hidden.pair_sum[][][]
   960 only in the RTL: u_output.pair_sum[][]
   960 only in the final netlist: u_output.pair_sum[][][]
    77 unmatched registers u_hidden.sum[][]
   192 unmatched registers u_output.sum[][]

Fix
---

Both arrays are now declared with one dimension (``pair_sum [5*N_HIDDEN]``
and ``pair_sum [16*PAIRS]``), indexed by neuron or metric times the pair
count plus the pair. No other register in the design has two unpacked
dimensions. The ``[[retimed]]`` entry is removed from the sign-off
configuration.

Result
------

The rtl check on the placed layout of commit ``a6fef3e`` (``signoff run
--only rtl`` with ``files.def`` set to ``dplace.def``, 300 s) pairs every
register by name: ``points.txt`` has no "only in" line. It passes, but the
proof is still not full::

   PASS  rtl          7 of 7 items passed, 300 s
   note: not a full proof: 1390 of 22067 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - Compare points
     - Run 07 (``bf2467d``)
     - Run 10 (``a6fef3e``)
   * - Only in one design
     - 2,830
     - 0
   * - Unmatched or undecided
     - 270
     - 1,390 undecided
   * - Total
     - 17,822
     - 22,067

The 1,390 points are the next states of the pair sums and rounded sums of
both network layers, and one branch metric bit. Synthesis builds each pair
sum, with its two products, as one tree of adders, while the reader builds
two multipliers and an adder. The check's solver runs with a limit of 3,000
conflicts a point (``&fraig -x -C 3000``) and a time-out. The same command
run by hand on the check's ``abc.aig`` gave no answer in ten minutes. These
points are therefore left to the check's 64 random runs of 20,000 cycles,
which found no difference.

``make equiv`` proves ``final.v`` and ``synth.v`` equal to the RTL in full
(verdict EQUIVALENT for both, with registers free), so it stands in for the
rest of the proof. The item is listed as ``rtl_full_proof`` in the pending
list, with a reason that starts with ``tool:``.
