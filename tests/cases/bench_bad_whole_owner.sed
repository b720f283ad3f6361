# The whole last beat of an earlier descriptor counts the open descriptor as merged, as before the last passes were counted.
s/assign issued_own = lasts_queued == 3'd1;/assign issued_own = 1'b1;/
