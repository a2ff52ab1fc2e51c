cluster-rtl-4: the pixel buffers' entries as registers, synthesis and sign-off's RTL comparison
==============================================================================================

Commands, on the RTL with the entries of ``top_output`` as packed registers:
``make bp_cluster-synth CLUSTER_WORK=build/cluster_rtlfix CLUSTER_THREADS=4``, then
``signoff run signoff/bp_cluster.toml --only rtl -D results=FOLDER`` with the
synthesized database ``1_synth.odb`` copied as ``6_final.odb`` into FOLDER, and
``signoff run signoff/bp_cluster.toml --only lock,design,bench,coverage,mutants -j 6``
on the same RTL.

Cause. In cluster-route-3 and cluster-route-5 the check ``rtl`` found no
partner for 2,254 registers of the pixel buffers (``entry_data``,
``entry_last``, ``entry_x``, ``entry_y``, with the head and order registers
behind them), and its random runs from the unmatched start states then
differed at ``pix_x``, ``pix_y`` and 1,192 registers. The synthesized
netlist alone failed the same way. Since the head register change the
buffer's entries were an unpacked array read by a pointer. Synthesis
inferred a memory and merged its ports into two words of 1,280 bits, so its
flops were named ``u_output.entry_data[0..1][0..1279]``, while sign-off maps
the same memory as 40 words of 64 bits (``u_output.entry_data[0..39]``).
Before that change the read was a one-hot AND-OR over constant indices, and
cluster-route-1 passed.

Fix. The entries are packed registers, written and read by comparing the
pointer with each entry's number, with 0 read for a pointer outside the
entries. No memory is inferred and every entry keeps its name.

Sign-off's ``rtl`` on the synthesized netlist::

    ports      pass  the same port bits as the RTL
    outputs    pass  144 of 144 outputs proved equal to the RTL
    registers  pass  7139 of 7139 registers' next states proved equal to the RTL
    clocks     pass  7131 of 7131 registers' clocks and edges proved equal to the RTL
    resets     pass  7131 of 7131 registers' resets and sets proved equal to the RTL
    macros     pass  1496 of 1496 macro inputs proved equal to the RTL

Every item is proved, none is left to the random runs, in 34 s. Synthesis
gives 28,886 cells against 28,189 before, at the same area
(68,452.9 um2 against 68,452.6 um2).
