# Partition port budgets

# A registered path between partitions has the period less the uncertainty
# (34 ps), the skew between allocator and slice registers (30 ps) and OCV on
# their unshared clock paths (40 ps): 1119 - 104 = 1015 ps. The driving side
# gets 406 ps and the receiving side 609 ps, the grant 254 ps in the
# allocator and 761 ps in the slice. A port delay is the other side's share
# plus the 70 ps of skew and OCV, so 476 ps in and 679 ps out, 324 ps and
# 831 ps for the grant. The 55 ps hold margin covers the same skew and OCV.
set registered_input 476
set registered_output 679
set grant_input 324
set grant_output 831
set hold_margin 55
