# Supply connections

# Join the buffers and resized cells of placement to VDD and VSS
global_connect
