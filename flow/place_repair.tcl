# Supply pins of repair cells

# Connect the buffers that timing repair added, which have no supply net yet.
global_connect
