# Memories become flops ahead of synthesis, so that no memory is widened or
# merged and every register keeps the name and index that the RTL gives it.
memory_collect
memory_map
