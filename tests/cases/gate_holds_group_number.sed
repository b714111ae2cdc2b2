# the input stage's group state clock closed at the vector that finishes a group
s/^\(  assign group_state_enable = decide\);/\1 \&\& !finish;/
