# Port buffers added by global placement join the supply nets
global_connect
