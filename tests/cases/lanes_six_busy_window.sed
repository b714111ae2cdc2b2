# power memories busy for six edges a vector, from the read to the write-back
s/slot_timer\[PRODUCT - 3:PRODUCT - 6\]/slot_timer[PRODUCT - 1:PRODUCT - 6]/
