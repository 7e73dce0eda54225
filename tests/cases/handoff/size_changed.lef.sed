# expect size
# The macro size of an earlier outline
s/^  SIZE .*/  SIZE 264.6 BY 243.27 ;/
