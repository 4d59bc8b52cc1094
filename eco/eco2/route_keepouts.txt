# Sign-off's routing check on the second ECO 2 layout found the west leg of the ignored-beat net
# (eco2_end_or_ignored_west) on M4 inside the end-of-line keep-out of the held net _17967_ at (49.58, 53.24) um.
M4  48.9 52.9 50.3 53.6
