Crossings: PASS, 1871 destination pins in 209 groups, least margin 2.13 ns.
