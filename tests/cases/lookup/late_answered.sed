# Planted fault for the lookup bench: a pending frame whose request was lost
# is answered from the result FIFO instead of as not ready.
s/^\(    wire       not_ready = \)head_lost || res_notready;$/\1res_notready;/
