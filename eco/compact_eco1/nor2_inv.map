# An inverted nor of the same two inputs.
cut _18589_
gate nor2 A=_18589_/A B=_18589_/B_N Y=carry5_n
gate inv A=carry5_n Y=_18589_/Y
