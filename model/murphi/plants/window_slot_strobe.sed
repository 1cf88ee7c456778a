# Keep the cut symbol's words at a release
s/      if Discarded(a, k, PART) then/      if false then/
