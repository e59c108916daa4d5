# Released nets that the ECO routes again although their pins do not change,
# one per line: the net, then its reason. flow/eco/patch.tcl gives each the
# gcells of its old wire as guides, like a net whose pins changed.
#
# _07083_ drives _13675_ C. Its M2 end beside that pin leaves net5441, which
# gains a new load and is routed again, no access to _13675_ B outside its
# end-of-line keep-out: the route with every other net held kept 3 such
# markers through 30 passes, and routes clean with _07083_ routed as well.
_07083_ end-of-line keep-out at _13675_ C blocks net5441's access to _13675_ B
