# Check each pop read against its own word, so a stall can split the pair
s/ & !pending(COLOR, layer-1, 0) & !pending(COLOR, layer-1, 1);/;/
s/^  return true;$/  return pop_step >= 2 -> !pending(COLOR, layer-1, pop_step % 2);/
