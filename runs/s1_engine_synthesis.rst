S1 First engine synthesis
=========================

The first full-size synthesis of ``ldpc_engine`` (twelve lanes, six
fakeram7_256x256) gave 50,488 cells, 11,449 of them registers, with 2.5% SLVT
cells. The planned 47,000 cells were an estimate at P = 8, and the
specification's planned size was corrected from this count.

The raw worst path ran from the third vote fold's count register to the vote
table register of lane 6::

    Note: [FLOW-046] the latest path runs from g_lane[6].u_merge.high_c$_DFF_P_/QN
          to g_lane[6].u_merge.votes_c[14]$_DFF_P_/D
    synth: 50488 cells, 1286 SLVT, worst slack -132.7 ps

The synthesis tool's layout estimate met 709 ps with 1 ps to spare, so the
netlist went on to placement (P1). The top's own logic synthesized to 15,701
cells on the same commit against the planned 25,000.
