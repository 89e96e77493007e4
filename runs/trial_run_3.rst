Trial run 3: leaf buffers moved beside their registers, wider slew margin at global route
========================================================================================

A trial on the placed database of the second pass, from the clock tree on, to mend the second pass's three timing
misses. Its hook changes are not in the flow, since the run came out worse. The changes:

- After the tree, a clock buffer more than 15 um from its registers' centre moves to the register nearest that
  centre, and the placer legalizes it (aimed at the right-row writer's leaves, whose buffers sat across a macro).
  104 buffers moved.
- In the global-route hook, ``repair_design -slew_margin 30`` (58 nets, 97 buffers) and a delay buffer in front of
  each hold endpoint that the stage's repair left (4 buffers in two rounds).

Figures, from the flow's logs (own extraction, flow variant of ``func.sdc``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass, run 2
     - Trial run 3
   * - Register latency at SS after branch balance (ps)
     - 435.7 to 514.1
     - 446.1 to 536.5
   * - Hold buffers at the clock tree
     - 9,310
     - 9,039
   * - Global route: setup / hold WNS (ps)
     - -0.6 / -11.2
     - -1.1 / +9.0
   * - Routed: setup WNS (ps)
     - +9.1
     - +13.7
   * - Routed: hold WNS at FF (ps), failing endpoints
     - -13.0, 4
     - -20.3, 39 (worst ``u_right_writer.low_half[12]/D``)
   * - Routed: pins over the 320 ps slew limit
     - 16, worst 326.9 ps
     - 19, worst 333.1 ps
   * - Detailed route
     - 0 violations, 6,169 s
     - 0 violations, 6,153 s

Diagnosis: global route met hold, but routing moved the right-row writer's clock arrivals, which the relocated leaf
buffers now reach over new wires, and 39 hold endpoints failed there. The wider slew margin did not reach the nets
that routing made slow. Neither change was judged on routed parasitics before this run. The run's clock-pin slew
was not measured, and no sign-off run was made on it. The second pass stays the recorded one.
