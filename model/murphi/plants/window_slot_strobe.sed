# Keep the cut symbol's words at a release
s/      if Discarded(a, k, part) then/      if false then/
