# Released nets that the ECO routes again although their pins do not change,
# one per line: the net, then its reason. flow/eco/patch.tcl gives each the
# gcells of its old wire as guides, like a net whose pins changed.
#
# On the base of releases 1.4 and 1.5, _07083_ drove _13675_ C, and its M2 end
# beside that pin left net5441, which gained a new load and was routed again,
# no access to _13675_ B outside its end-of-line keep-out: the route with every
# other net held kept 3 such markers through 30 passes, and routed clean with
# _07083_ routed as well. Release 1.6's base has no such net, and no net is
# listed until its route shows one.
