# The RTL's own form: first_phase ? 1 : root_fraction[5].
cut _18589_
gate mux2 A0=_18589_/B_N A1=HI S=_18589_/A X=_18589_/Y region=channel
