# Command of the flat timing run that signoff.mk drives: laypnr times the
# whole hierarchy from Liberty alone, one session for each corner.

FLAT_TIMING = laypnr -threads 4 -exit

# messages that a timing-only link always gives: LPN-0068 (no LEF read) and
# STA-0198 (the tap cells, which have no timing view, become empty boxes);
# the script still fails on an empty box that has a connected pin
FLAT_ALLOWED_MESSAGES = LPN-0068 STA-0198
