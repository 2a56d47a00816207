# buffers that placement and repair add join the supplies here
global_connect
