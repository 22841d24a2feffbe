Run T1: clock tree variants at the tree stage
=============================================

Run T1 built the clock trees of commit ``f650d1b`` on the repaired database
(``9_repaired.odb``) several ways, in scratch sessions at 2 to 4 threads,
and measured each before timing repair: hold at FF and setup at SS over
placement parasitics, and each register's clock arrival midway between
early and late, as the port budgets use it. Port registers are those that
a data port's paths start or end at.

The stock builder treats the 48 clock gates as macro sinks::

    [INFO CTS-0011]  Clock net "clk" for macros has 48 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2916 sinks.

It then pads the free register tree with nine delay buffers (about 150 ps)
to meet the gates' subtrees, so the core registers arrive 357 to 565 ps
after the clock edge at SS. The dispatcher's gated flops come earliest
(from 357 ps), behind leaf wires of about 97 um. Four through-bus flops of
the first stage hang on a leaf in the centre column, behind long-wire
buffers, and arrive at 433 ps against a through-bus mean of 309 ps.

The macros first joined the nearest register leaf, which loaded it with a
25 fF pin and a long wire, so they were clocked up to 608 ps. Each macro now
has a BUFx12f beside its pin, driven from the net above that leaf; a BUFx4
there took 168 ps into the pin and clocked the macro no earlier.

| variant | clk hold FF: WNS (ps) / TNS (ns) / endpoints | dma_clk hold FF | clk port registers from mean, SS | dma_clk port registers, SS |
|---|---|---|---|---|
| leaf attach, stock builder | -110.8 / -205.9 / 5,925 | -173.2 / -14.6 / 343 | | |
| macro buffers (the flow, ``f650d1b``) | -148.9 / -169.9 / 5,748 | -172.0 / -14.3 / 343 | -42 to +48 | -9 to +124 |
| automatic clustering | -126.9 / -242.6 / 6,425 | -50.6 / -13.6 / 306 | | |
| no clock net repair | -129.5 / -156.0 / 5,041 | -231.8 / -17.7 / 343 | | |
| clusters of 10 in 20 um | -135.2 / -174.5 / 6,072 | -157.3 / -15.5 / 349 | | |
| no insertion delay | 3,751 endpoints | | -129 to +149 | |
| leaf balance (``t1_tree_balance.patch``) | -144.5 / -77.2 / 4,323 | -43.1 / -10.6 / 311 | -26 to +25 | -17 to +2 |

Gates moved to their sinks' centroid before the tree, two levels of sink
clustering and the obsolete ``-balance_levels`` left the tree unchanged to
0.1 ps.

The balance in ``t1_tree_balance.patch`` keeps the builder's tree and adds
three steps after it: the macro buffers hang one level higher, registers
more than 60 um from their leaf driver move to the nearest leaf of the
same gate, and each early leaf gets BUFx2 cells ahead of its clock pin
until its mean arrival nears the 90th percentile at both corners (1,415
buffers). Every port register is then within 30 ps of its clock's mean at
SS and FF, where the flow's tree misses for clk and by 124 ps for dma_clk.

Most hold misses that remain are not the tree's: 2,594 fakeram inputs that
need 50 ps of hold, 1,726 scan-in pins between neighbours, and 847 input
port paths, against 814 register-to-register misses (313 after the
balance).

Not measured: the hold buffer count after repair with the balance. A
repaired run at 2 threads was stopped in its first hold pass after 22
minutes. The patch is not applied to the flow; run F1 used the tree of
``f650d1b``.
