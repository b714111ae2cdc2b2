# power window closed in the slot's last cycle
s/power_window = product_active;/power_window = product_active \& (product_cycle != 4'(SLOT - 1));/
