# SUPPLY CONNECTIONS
# Repair buffers added during placement have no supply connection until global_connect runs again.
global_connect
