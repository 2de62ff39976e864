# After detailed placement: supplies for the repair buffers
global_connect
