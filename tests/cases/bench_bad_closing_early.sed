# The read issue raises its closing flag on every pass that goes on with a descriptor, whether or not the descriptor ends within the window.
s/closing <= closing_now || closing_next || closing_later || closing_last;/closing <= closing_now || closing_next || closing_later || closing_last || continuing;/
