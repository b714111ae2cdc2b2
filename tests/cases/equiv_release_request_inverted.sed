s/^\(  *& \)~power_request$/\1power_request/
