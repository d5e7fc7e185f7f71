d3e1a03bad6b08b70c85056eb2e13a761a578f6f866487b1bf6fe6d2928672d7  build/r2/final.odb
