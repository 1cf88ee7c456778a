# Hold the next symbol's words to the lane's own high bound instead of the round's
s/  if ahead = 1 & !done & data.word + Span() >= high + SLOTS then/  if ahead = 1 \& !lane_done \& data.word + Span() >= lane_high[a] + SLOTS then/
s/  if ahead = 1 & done & data.word >= SLOTS then/  if ahead = 1 \& lane_done \& data.word >= SLOTS then/
# and discard from the round's high bound, as the first block bounds did
s/    if w >= lane_high\[a\] & w < last & w % SLOTS = slot then/    if w >= high \& w < last \& w % SLOTS = slot then/
