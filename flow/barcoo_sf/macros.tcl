# partitions at their planned origins; the crossbar's own keep-out then lies on the die's
foreach {instance x y orient} $::env(BANK_PLACES) {
  place_macro -macro_name $instance -location [list $x $y] -orientation $orient -exact
}

lassign $::env(XBAR_ORIGIN) x y
place_macro -macro_name u_xbar -location [list $x $y] -orientation R0 -exact
