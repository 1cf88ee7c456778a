# Accept an early write into an empty slot
s/  if ahead = 0 & (lane_done | data.word < lane_low\[a\] | data.word >= lane_high\[a\] + SLOTS) then/  if ahead = 0 \& (lane_done | data.word < lane_low[a]) then/
s/  if ahead = 1 & done & data.word >= SLOTS then/  if false then/
s/  if ahead = 1 & !done & data.word + Span() >= high + SLOTS then/  if false then/
