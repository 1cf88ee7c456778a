# Hold the next symbol's words to the lane's own high bound instead of the round's
s/  if ahead = 1 & !done & data.word + Span() >= high + SLOTS then/  if ahead = 1 \& !lane_done \& data.word + Span() >= lane_high[a] + SLOTS then/
s/  if ahead = 1 & done & data.word >= SLOTS then/  if ahead = 1 \& lane_done \& data.word >= SLOTS then/
