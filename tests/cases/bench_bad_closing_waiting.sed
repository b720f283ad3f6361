# The read issue counts a pass that waits for its output credit as going on, so that the closing
# flag rises while a descriptor's last read still waits for a feed credit or for output queue room.
s/assign continuing = pass_valid \&\& !pass_desc_first \&\& (!pass_beat_first || credit_ok);/assign continuing = pass_valid \&\& !pass_desc_first \&\& (!1'b0 || credit_ok);/
