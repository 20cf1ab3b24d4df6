===============================
Goshenite-RFN verification plan
===============================

.. sectnum::

Method
======

The reference model (``model/goshenite_model.py``) is a transaction model of
the whole block, written from the plan and the interface document. It is
bit-exact for every projected entry, the block exponent, the subspaces and
the status registers. ``model/gen_cases.py`` writes each test case into
``tests/cases/NAME/`` by driving the model with the same command stream that
it writes for the testbench. The files are generated, say so in their first
line, and are committed with the generator.

The testbench (``tb/goshenite_tb.sv``) replays a case, checks every output
beat and register read against it, and adds what the model cannot give:
timing bounds, backpressure, resets and races between the clocks.

Case files
==========

Each case has two files, read with ``$readmemh``. Every line of
``stim.hex`` is one command of 24 hex digits (96 bits), run in order. The
commands are listed in the following table.

== ================ ==================================================================
Op Name             Fields
== ================ ==================================================================
0  end              end of the case
1  beat             [91:76] idle cycles before the beat is offered, [68] tlast,
                    [67:64] tuser, [63:0] tdata; the next command waits for acceptance
2  host write       [75:64] address, [31:0] data; waits for an OKAY response
3  host read        [75:64] address, [63:32] mask, [31:0] expected value under the mask
4  wait bursts      [31:0] number of output bursts that must have ended
5  wait cycles      [31:0] core cycles
6  host poll        [75:64] address, [63:32] mask, [31:0] value; reads until equal
7  host error       [79:77] hsize, [76] write, [75:64] address; expects ERROR
== ================ ==================================================================

The op is in bits 95 to 92. Bits not named are 0.

Every line of ``expect.hex`` is one output beat of 20 hex digits (80 bits),
[72] tlast, [71:64] tuser and [63:0] tdata, in order. The first line of each
file is a comment that names the generator.

A host write to a subspace appears in a case only while no burst of that
channel is in flight, after a poll of BUSY, so that the model knows which
burst first uses it.

Runs
====

The runs are listed in the design review table and in ``design.json``. A
run prints ``BENCH PASS`` as its last line when every check held.
