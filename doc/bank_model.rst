Bank and drain cycle model
==========================

The model in ``model/bank_model.py`` counts the accesses taken per cycle under the bank rules. A
bundle is offered every cycle and taken unless ``is_stall`` is high. Loads of bundle t hold all four
ways of their bank in t+1. When both loads share a bank, slot 1 reads in t+2 and ``is_stall`` is
high in t+1. A store takes the tail of the 32-entry buffer and stays gated until the commit in the
cycle after every 16th taken bundle. The drain reads committed entries in buffer order into up to N
slots, and writes each merged row back two or more cycles after its read, in buffer order. Both
happen only where no load holds the bank, at most one read and one write per cycle, each holding one
macro. An entry is freed by its write. A drain step that has waited 16 cycles (the specification's urgency bound) raises ``is_stall`` in
the next cycle and uses the banks of the bundle not taken. A full buffer also stalls. The workload
stream has two accesses on different banks in every bundle and a store in every second bundle. The
store-every-bundle stream has one load and one store on different banks. Bank pairs are drawn at
random (seed 1). Fills, evictions, misses and rollback are not modelled.

You run it with ``python3 model/bank_model.py``. Each figure covers 20,000 cycles after 200 of
warm-up. The run fails when the workload figure at ``--design-in-flight`` (default 4) is below 1.9.

============ =============== ========================= =====================
in flight    workload        workload, bank claims     store every bundle
============ =============== ========================= =====================
1            1.3743          1.3249                    0.8292
2            1.9479          1.8093                    1.3870
4            2.0000          1.8988                    1.4790
============ =============== ========================= =====================

The third column comes from ``--claim bank``, in which a drain read or write holds its whole bank.
It misses the goal, so every macro must have its own address and enable, and the drain can then read
one way of a bank while it writes another.

An entry counts as in flight from its read to its write, so one in flight drains at most one store
every two cycles and every lost bank cycle becomes a stall. Its 1.37 lies below the 1.70 to 1.82 in
row R7 of the design review, most likely because that row counts entries in flight differently.

The store-every-bundle figure is limited by the drain bandwidth. One read and one write per cycle
drain at most one store per cycle, and the stream offers one per bundle. The load of each bundle
blocks the read or write at the head of the buffer order in about a quarter of cycles. With 4 in
flight the drain manages 0.740 stores per cycle, the buffer stays full (mean occupancy 31.3) and the
full-buffer stall sets the pace, which 8 in flight lifts only to 1.5079.
