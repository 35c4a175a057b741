Hand-written SPEF cases for `scripts/spef_open_nets.py` (`scripts/test_spef_open_nets.py`): in `open.spef`,
`joined_net` and `single_net` are joined by their resistors, and `open_net` has one pin on a stub of its own, as
the detailed router left one tie net of release 1.2's routed base (run r6).
