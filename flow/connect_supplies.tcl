# buffers that placement and repair add come without supply connections
global_connect
