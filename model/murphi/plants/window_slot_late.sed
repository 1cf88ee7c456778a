# Move the low bound only past the words a block reads for the last time
s/  lane_low\[read_lane\] := Used(grid + 1);/  lane_low[read_lane] := Used(grid + 1 - (realign ? 1 : 0));/
