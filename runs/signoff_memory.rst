Sign-off memory of the metal-only ECO
=====================================

Release 1.4's sign-off ran out of memory in two of its three runs at the
default core count (all 15 cores): the kernel killed a compiler of the power
workload at 11.6 GB, and ``power``, ``ir`` and ``goals`` failed with
``c++: fatal error: Killed signal terminated program cc1plus``. Release 1.3's
configuration, on the same cells, never came near the limit. This record
gives the cause, which lies in the ECO's netlist as the simulator reads it,
and the remedy, which is to run each sign-off on a pinned number of cores.

Cause
-----

The ``power`` check simulates a flattened copy of the routed netlist
(``activity/flat.sv`` in the sign-off's folder) with a sampler on every net,
64 nets to a word. The simulator turns it into C++, which is compiled with
up to four compilers at once. The flattened netlists of the two layouts are
the same size, but the C++ is not:

.. list-table::
   :header-rows: 1

   * - layout
     - flat.sv
     - C++ written
     - largest file
     - largest function
   * - release 1.3 (run 34)
     - 6.62 MB
     - 102 MB
     - 5.2 MB
     - 62,616 lines (testbench triggers)
   * - release 1.4 (run 35)
     - 6.62 MB
     - 251 MB
     - 51 MB
     - 354,614 lines (one sampler word)

The 51 MB file holds one function, the sampler call of word 544, and the
next one holds word 545 at 168,176 lines. Their expressions name a few
registers tens of thousands of times, and the counts grow by a factor of
three from one register to the next along a chain (972, 2,916, 8,748,
26,244 and 78,732 references). The nets of that word belong to the ripple
compares of the TDD switch.

The metal-only ECO disconnected the compare of ``distance_before`` against
the lead at each output's event gate, but it cannot remove cells, so the
compare stays in place without a reader. Of the eight outputs, seven keep
such a chain of ten a221oi stages (``_56717_`` to ``_56726_``,
``_56751_`` to ``_56760_`` and five more): 70 cells whose outputs reach no
register, port or macro. ``scripts/dead_cells.py``, which follows each
net's readers through a flattened netlist, finds 74 such cells in release
1.4's and 4 in release 1.3's.

The simulator keeps a net as a variable of its own only where it is worth
sharing. A net whose only reader is one block is folded into that block. At
the end of a dead chain the only reader is the sampler word, so the last
stage is folded into it, which leaves the stage before it with the sampler
as its only reader, and so on back to the registers. The chain's nets all
fall into the same word. In the netlist every a221oi is a sum of products
that names its C1 input in each product, three times after simplification,
so each folded stage triples the expression, and ten stages give
3^10 = 59,049 copies of the first one. In release 1.3 the chain ended in
the event gate, and the simulator kept every second stage as a variable,
as it does in release 1.4's live compares.

Release 1.5 takes the fix into the RTL, and synthesis removes logic without
readers, so its workload should compile like release 1.3's. A later
metal-only ECO that leaves a ripple chain without a reader will meet the
same growth, and doc/eco.rst says so.

Remedy
------

The sign-off's checks share the cores given by ``-j``, and the workload's
compile takes up to four of them. Two runs of the heavy checks
(``power,drc,lvs,rtl,mutants,gatesim,routing``) on release 1.4's layout, with
``scripts/mem_sampler.py`` sampling every 5 or 10 s, showed what that
means:

.. list-table::
   :header-rows: 1

   * - cores
     - compilers at once
     - peak in use
     - largest processes at the peak (GB)
   * - 2 (``--only power``)
     - 2
     - 17.0 GB at 190 s
     - compiler 11.2, compiler 4.9
   * - 4
     - 4
     - 40.7 GB at 380 s
     - compilers 11.2, 11.2, 5.2, 5.2, the sign-off's own process 7.1

With four cores no other check ran beside the compile, so the compile alone
sets the peak. The two 50 MB files take 11.2 GB each, the two 25 MB files
5.2 GB, and the sign-off's own process grew to between 7 and 9 GB in these
and the earlier runs. Three cores therefore put the worst case at about
37 GB. ``make signoff`` now runs release 1.3's configuration with 8 cores
(``SIGNOFF_CORES``) and the ECO's with 3 (``METAL_SIGNOFF_CORES``), each
with the sampler beside it, and fails when a run's peak is above 40 GB.
``make memory-peak-fault`` shows the peak step failing on an unreadable
sample, a peak over the limit and an empty log. CI's sign-off step takes 8
cores.

Nothing in the design, the workload or a check was changed.

Peaks of the release run
------------------------

The clean-checkout run of commit d7128e6 (``make signoff
SIGNOFF_FLAGS=--release``, ``runs/release.rst``) passed both
configurations with these peaks, the machine's whole memory in use:

.. list-table::
   :header-rows: 1

   * - configuration
     - cores
     - peak before (default cores)
     - peak after
   * - release 1.3's
     - 8
     - not sampled (15 cores, no kill)
     - 21.6 GB at 811 s
   * - the metal-only ECO's
     - 3
     - killed at 11.6 GB for one compiler in two of three runs (15 cores);
       40.7 GB with 4 cores on the heavy checks alone
     - 37.2 GB at 2,192 s, with two compilers of 11.2 and 11.0 GB

No sampler ran beside the earlier runs at the default core count. Other
work shared the machine during the release run, and the sampler counts it.
