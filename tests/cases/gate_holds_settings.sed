# the settings clock narrowed to CONTROL writes, losing MEM_SELECT and the command kind
s/^\(  assign settings_enable = write_enable\);/\1 \&\& word == CONTROL_ADDRESS;/
