# kearney_sdm: the transition limit at the partitions' pins (ps), read after func.sdc or
# shift.sdc by the routed repair of the top's flow, by sign-off and by flat timing.
#
# The partitions' timing views carry no transition limit on their pins (write_timing_model
# writes none), so at the top a net into a partition was judged by nothing: flat timing of
# S21 read 513.8 ps at u_partition_3/cfg_prior[7] (hold7313/A inside), a BUFx6f driving the
# pin of three partitions over 55.8 fF of wire, and 22 such pins over 320 ps at SS, while
# the top's own sign-off on the views read no slew violation. The limit below is the
# standard cells' own default (default_max_transition in the kit's Liberty), given to the
# whole design, so that it holds at the partitions' pins as well; at the standard cells'
# pins it changes nothing.
set_max_transition 320 [current_design]
