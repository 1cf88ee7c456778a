# Free the slot at the odd grid word's upper read without keeping the word, so the even grid word reads its bank again
s/  return line\[LANES - 1\];/  return bank[a][word % SLOTS];/
