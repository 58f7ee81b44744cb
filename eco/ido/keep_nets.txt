# Nets of the ECO revision at which the bypass enters logic that the base revision already has. Synthesis keeps them
# (tools/synth.tcl, SYNTH_KEEP_NETS), and the ECO patch (flow/eco/sat_patch.py --take-over) lets each of them take over
# the loads of every routed net that equals it while the ECO's new registers hold their reset values. A net with no
# such routed net leaves its readers to be copied.
# the posted class's eligibility for release: the bypass right, and an empty egress queue while a bypass is under way
u_release.eligible[*]
# the posted replay list's free flag as the parser sees it: no posted TLP parks while a right or a retirement is held
park_free[0]
# egress reads of posted data from the read pointer or the bypass pointer, and their valid
data_read_addr[*]
data_read_valid
# the release decision as the lists, credits and egress read it
release_valid
release_cls[*]
release_replay
release_take[*]
release_from_replay[*]
