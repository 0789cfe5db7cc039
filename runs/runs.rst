Runs
====

Each row is one run of the flow that decided something. DRC counts and overflow are empty where the run did
not reach routing.

=================== =============== ========= ========== =========== ========== ======== ==========
run                 stage reached   WNS (ps)  TNS (ns)   hold (ps)   overflow   DRC      area um2
=================== =============== ========= ========== =========== ========== ======== ==========
lane, 14:55 RTL     place           -657.8    -840.8     +4.2                            18,683
lane, f68535d       place           +14.2     0          +4.3                            14,451
lane, 0e7ccc3       place           +9.7      0          +4.4                            14,507
lane, aecaf45       place           +4.4      0          +4.3                            14,508
top, 15:47 RTL      place (failed)  -962                             14%                 13,200
top, 19cae23        place           -616.8    -4.1       -9.1                            9,665
top, ad746c4        place           +34.6     0          -8.9                            9,665
=================== =============== ========= ========== =========== ========== ======== ==========

WNS is the worst setup slack of any clock at SS, hold the worst at FF, both at placement with ideal clocks.
The records are lane_place.rst, top_place.rst and taps_sizing.rst.
