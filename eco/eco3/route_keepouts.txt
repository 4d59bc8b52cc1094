# Sign-off's routing check on a trial of this route found the new input of _85162_ (eco3_unsent) in a corner spacing
# violation on M2 with the held net _00157_ at (170.47, 65.82) um: the router had placed its M2 stub 36 nm above the
# one that the release's route used for that pin. The box keeps the stub at the release's place.
M2  170.42 65.797 170.48 65.85
