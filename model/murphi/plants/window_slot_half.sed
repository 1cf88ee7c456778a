# Discard the unread words of a cut first half from the round's high bound instead of each lane's own
s/    if w >= lane_high\[a\] & w < last & w % SLOTS = slot then/    if w >= high \& w < last \& w % SLOTS = slot then/
