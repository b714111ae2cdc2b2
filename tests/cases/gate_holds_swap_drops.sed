# swap_drops gated for its register writes alone, losing the monitor's drops
s/^\(  assign swap_drops_enable = (write_enable \&\& word == SWAP_DROPS_ADDRESS)\) || swap_drop_count != 4'd0;/\1;/
