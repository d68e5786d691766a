# Deliberately bad: hresetn no longer reaches its reset synchronizer, which is
# held out of reset, so the fabric domain is never reset.
s/(hresetn)/(1'b1)/
