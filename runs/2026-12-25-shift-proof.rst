.. ==========================================================================
.. 2026-12-25-shift-proof.rst
.. Proof of the partition's shift-mode false paths
.. ==========================================================================

===============================================
Proof of the partition's shift-mode false paths
===============================================

1 Design
========

In shift mode scan_clk drives both clock pins of the lane partition, so
its two functional crossings become paths inside one clock. The shift
constraints of the partition keep their functional bound of 800 ps and
give them no hold relation. The registers at the two ends are listed
below, as found by name in the final netlist.

================================== ====== ========== ==========================
Registers                          Bits   On a chain Crossing
================================== ====== ========== ==========================
u_buffer.write_gray[*]             4      yes        Gray pointer, launch
u_buffer.u_pointer_sync.stage1[*]  4      no         Gray pointer, capture
u_buffer.u_pointer_sync.stage2[*]  4      no         behind stage1
u_buffer.storage[*][*]             256    yes        buffer words, launch
u_buffer.read_word[*]              32     yes        buffer words, capture
================================== ====== ========== ==========================

The false paths hold if the two properties below hold with test_mode and
scan_en high. The next state is the value that a register takes at the
next scan_clk edge.

============= ================================================================
Property      Statement
============= ================================================================
read_word     The next state of every u_buffer.read_word register is the
              value on its SI pin, whatever its D pin and the buffer words
              hold.
pointer_sync  The next state of every scanned register and both scan_out
              bits are the same for any two values of the eight stage1 and
              stage2 registers.
============= ================================================================

2 Method
========

``make shift-proof`` reads the final netlist given by SHIFT_PROOF_NETLIST,
by default $(BUILD_ROOT)/rc_lane/6_final.v, so it runs at each grade, and
writes to $(BUILD_ROOT)/checks/shift_proof. Yosys reads the SS Liberty
files of all three threshold voltages without -lib, which gives every cell
its combinational function and flip-flop. Each flip-flop is then cut, its
state becoming a free input and its next state an output, and the netlist
is flattened to gates. The model must pass Yosys's check (no undriven net,
no combinational loop) and hold nothing but gates.

For read_word, two SAT proofs per register, one for each value of SI, show
that the next state is the complement of SI in the IQN state variable of
the kit's scan flops, for every other input and state. For pointer_sync,
the forward cone of the eight stage values holds 9 scanned next states
(read_pointer[3:0], reading, read_valid, outside_seen, overflow,
underflow) and the 4 stage2 next states. Every output outside the cone is
independent of the stages by structure. The 9 are proved independent on a
miter of two copies of the model that share every input and state except
the stage values. A proof that times out (60 s each) or ends undecided
fails the check, and so does a register group found with a count other
than the one in the table above.

3 Results
=========

The target was run on the release netlist, build/release/rc_lane/6_final.v
with SHA-256 89be58e68648f6a46bbb93bce596b759140dd23a47badd44ddabeec4ca843c66,
and on a copy of the 1.1 GHz netlist then in build/1100, which holds 222
SLVT cells. Both passed. The run times are given below.

========================== ============================= ======= =========
Target                     Netlist                       Result  Run time
========================== ============================= ======= =========
shift-proof                release, 1.0 GHz              pass    34 s
shift-proof (GRADE=1100)   build/1100, 1.1 GHz           pass    34 s
shift-proof-bad            release with the bad case     pass    33 s
========================== ============================= ======= =========

The verdict lines of the release run are:

.. code-block:: text

   registers 6180, 6168 of them scanned
   group     u_buffer.write_gray[*]                  4 of    4, scanned
   group     u_buffer.u_pointer_sync.stage1[*]       4 of    4, unscanned
   group     u_buffer.u_pointer_sync.stage2[*]       4 of    4, unscanned
   group     u_buffer.storage[*][*]                256 of  256, scanned
   group     u_buffer.read_word[*]                  32 of   32, scanned
   cone      9 of 6168 scanned next states and 2 scan outputs lie in the cone of the stages, beside 4 other outputs
   PASS shift_proof read_word: 32 registers u_buffer.read_word[*] load their scan input, whatever D and the 256 buffer bits hold
   PASS shift_proof pointer_sync: no scanned register or scan output depends on the 8 unscanned stages, 9 in their cone proved independent
   PASS shift_proof: 2 of 2 properties proved

4 Bad input
===========

``make shift-proof-bad`` edits a copy of the netlist by the case
tests/cases/shift_proof_bad.txt: the SE pin of u_buffer.read_word[5] is
tied to 1'b0, and the SI pin of u_buffer.overflow is fed from the QN pin
of u_buffer.u_pointer_sync.stage1[2]. The target passes only if the proof
fails and names both registers. It did:

.. code-block:: text

   FAIL shift_proof read_word: u_buffer.read_word[5] does not load its scan input
   FAIL shift_proof pointer_sync: u_buffer.overflow depends on the unscanned stages
   FAIL shift_proof: 2 of 2 properties failed
   shift-proof-bad: the proof failed as it must

Each edit alone was also run once outside the target (read_word[31] with
its SE tied low, and write_pointer[0] fed from stage2[3]), and each failed
only its own property.

5 Not covered
=============

The proof is logical and covers one scan_clk edge in shift. The following
were not checked by it:

* The clock network. Every register is taken to load its next state at
  each edge, and clock pins, the clock tree and clock gates are left out
  of the model.
* Asynchronous set and clear. The reset synchronizer stages are modelled
  as free values, which is a superset of their behaviour.
* Timing of the two crossings, capture cycles with scan_en low, and the
  functional mode.
* The top. The cone of the pointer stages holds no output of the
  partition, and the top's own netlist was not read.
* The cells themselves. Their behaviour is taken from the SS Liberty
  functions, and the functions of the other corners were not compared.
