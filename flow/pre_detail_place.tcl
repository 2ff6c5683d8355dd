# buffers added by the placement repair have no supply connection yet
global_connect
