# Rounding to nearest: the first phase carries 32, so bit 5 of the carried fraction
# becomes first_phase | root_fraction[5] in place of !first_phase & root_fraction[5].
cut _18589_
gate or2 A=_18589_/A B=_18589_/B_N X=_18589_/Y
