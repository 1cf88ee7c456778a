# Move a carried block's high bound only past the words it reads twice, as before the line
s/  lane_high\[read_lane\] := Used(grid + 2);/  lane_high[read_lane] := Used(grid + 1);/
s/  high := Used(grid + 2);/  high := Used(grid + 1);/
