# Deliberate bad case: the committed [frozen] table loses its first removed
# cell, so the ECO stage must find that it differs from the edit.
0,/^  "/{/^  "/d}
