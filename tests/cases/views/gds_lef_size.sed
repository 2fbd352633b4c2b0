# The abstract has another outline than the layout
# Fails with: outline
s/^  SIZE [0-9.]* BY/  SIZE 100.000 BY/
