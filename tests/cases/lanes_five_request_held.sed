# the request for a word in flight outlives its grant and lasts until the command ends
s/power_request <= command_pending \&\& !clear_active \&\& !grant \&\& (power_request || flight_wait);/power_request <= command_pending \&\& !clear_active \&\& (power_request || flight_wait);/
