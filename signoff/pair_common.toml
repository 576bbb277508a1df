# what both rows share beside their kit's limits

# the synthesized row holds the two instances and no cell of its own
# (specification, Row of two abutted instances)
cells = 2

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous compute reset, which reaches only the two instances' pins; each instance releases it through its own reset synchronizer (u_rst_sync), which its own level holds to the reset scheme"
