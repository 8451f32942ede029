route-4: Registered Walker Compare Operands and Balanced Macro Clocks
=====================================================================

The flow ran from synthesis to detailed routing in the working build at commit f811bb4,
at 12 threads, with the clock tree step of a trial of the macro clock balance (at most
two clock gates on one tree net; the version committed in 6d7633a takes the nearest net
within 10 ps instead). It tested the walker change that the setup miss of clean-2 asked
for.

clean-2 missed setup at SS by 11.1 ps on ``u_walker.cache_pick`` to ``fill_va`` and
``fill_ctx``. Its worst path went from ``cache_pick`` through three buffers of 33 to 47
loads into the six-way select of the slot operands, the four bucket compares, the walk
end, and a load enable of about 90 flops a slot (47 loads on the last buffer):

.. code-block:: text

     33   45.0119    0.0346    0.0401    0.4280 v wire11888/Y (BUFx16f_ASAP7_75t_R)
     37   42.7380    0.0962    0.0899    0.5179 v place7772/Y (BUFx5_ASAP7_75t_L)
      2    1.6262    0.0226    0.0908    0.6086 v _66257_/Y (OA22x2_ASAP7_75t_SL)
    ...
     47   55.2574    0.0764    0.0591    1.3263 ^ place5809/Y (BUFx10_ASAP7_75t_L)
                    0.0220    0.0001    1.4481 v u_walker.fill_va[0][33]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                       -0.0111   slack (VIOLATED)

The RTL now registers the picked slot's VA, context and size in cycle 3, and a free fill
entry loads from its slot every cycle, so its enable is the registered busy flag. An RTL
assertion checks that the registered operands equal the picked slot's. With the
assertion checker of Verilator (``--assert``) it held in the workload, random, merge,
demap, both-ports and faults tests, and it failed in four of the six on a copy whose
operand register loaded only for slot 0. The bench passed (lookup latency 3 cycles, walk
interval 4.99 cycles).

The walker paths left the top of the list. The worst paths at WC are now the
``l2_req_ready`` input into the L2 request address register, which has 600 ps inside the
block and spends 52 ps in a hold buffer on the port. The slack was taken from the
extracted routing with both corners loaded, by the flow's constraints.

.. table:: clean-2 against route-4

   ==========================  =======================  =======================
   Figure                      clean-2                  route-4
   ==========================  =======================  =======================
   Synthesized cell area       6,739 um2                6,717 um2
   Worst setup after the tree  +45.9 ps                 +17.4 ps
   Hold buffers, tree stage    2,273 (clean-2 tree)     1,574
   Worst setup, global route   +40.3 ps (fill_va)       +44.6 ps (l2_req_addr)
   Router violations           0                        0
   Detailed route              37 min, 24.0 GB          40 min, 23.9 GB
   Worst setup, extracted WC   -24.4 ps (before ECO)    +46.4 ps (before ECO)
   Worst walker path, WC       -24.4 ps                 +67.1 ps (slot_state)
   Worst hold, extracted BC    n/a                      +5.4 ps (before ECO)
   Macro clock pins, WC        319 to 342 ps            311 to 333 ps
   ==========================  =======================  =======================

The tree stage shows less setup slack than clean-2 because the macro reads no longer
bind and the step repairs setup only below zero. The worst path at global route came out
1.8 ps better once extracted, where clean-2's fill paths had lost 64 ps through their
large buffer nets. Sign-off, the ECO and the final stage were not run on this build.
