# write-back to the word of the vector that the input side holds now
s/assign memory_address\[m\] = bank_tone\[/assign memory_address[m] = vector_tone[/
