# Top clock trees and the repair after them

# The core tree is balanced against the lanes' clock pins, whose Liberty
# views carry the lane's own insertion delay.
setting max_skew 30

setting setup_margin 10
setting hold_margin 5
